# Pajuil-ULTA

Pajuil-ULTA is a time-alignment buffer for the uplink of four frequency-locked
radio sites, in IHP SG13G2 at 122.88 MHz. Each site's 8b/10b fronthaul lane
(two antennas of 30.72 Msps 12-bit I/Q) is deframed, CRC-checked and queued
by one hardened partition (`ulta_site`, placed four times), which reads it
back at the common timeline minus the site's delay and trims the fractional
part with a cubic Farrow interpolator. The top level (`ulta_top`) drives the
aligned samples of all four sites on a 128-bit bus, correlates sites 1 to 3
against site 0 and updates their delays through a loop filter. An AXI4-Lite
register file configures the block, and a receive PHY macro (`rxphy_x4`,
views written here) sits at the south edge.

![ulta_site, run S1](runs/ulta_site_s1.png)

*The routed partition `ulta_site`, run S1 (877 x 733 um).*

**Status: not signed off.** Figures below come from commit 2db2511 and
the runs named; `runs/index.rst` lists every run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.138 ns, slack >= 0 | partition +0.373 ns (routed, sign-off); top +0.111 ns (placed, ideal clocks) | S1, T1 |
| Hold at the fast corner | slack >= 0 | partition -0.012 ns (2 endpoints), top not yet routed | S1 |
| AXI4-Lite clock | 16.276 ns | placed top met (crossings bounded at 8.138 ns) | T1 |
| PHY port, 5.29 ns in and out | slack >= 0 | +2.111 ns in, +2.163 ns out (placed, ideal clocks) | T1 |
| North sample bus, 3.3 ns | slack >= 0 | not yet measured after the clock tree | - |
| Latency beyond the programmed delay | <= 23 cycles, fixed | 22 cycles (9 in + 13 out), spread 0 | top bench |
| Loop update overhead | <= 2,000 cycles | 26,624 - 25,344 = 1,280 cycles (one lane) | top bench |
| Partition utilisation at start | 54% | 54% before scan, 58.2% with scan flip-flops (fixed for the next run) | S1 |
| Channels between partitions | <= 50 um | 49.98 um | T1 |
| PHY halo | no cell within 30 um | none | T1 |
| Static IR drop, partition share | <= 1.0% | 0.117% | S1 |
| Static IR drop, top share and VDDA | <= 2.0% each | not yet measured | - |
| DRC and LVS | clean | partition clean; top not yet routed | S1 |
| Cells, partition (estimate 16,000) | estimate | 12,300 after synthesis, 14,220 placed | S1 |
| Cells, top's own (estimate 14,000) | estimate | 17,936 after synthesis with one MAC lane | C1 |

`CORR_LANES` is 1: of the accepted range, it brings the top's own cell
count nearest to the estimate (run C1).

## Open items

- The top level has not been through the clock tree, routing or sign-off.
- The partition misses hold by 12 ps at two SRAM write enables and has no
  buffer on its two `scan_out` ports (run S1; both fixed in the flow, not yet
  rerun).
- The top testbench catches 21 of 30 mutants (bar 26).
- Flat timing across both levels, the VDDA drop and current density, and the
  scan shift simulation have no results yet.

## Tools

The build needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Use

The test command, which CI runs:

    make ci

It runs the partition and top testbenches and the partition's mutants under
`signoff`, the partition's flow through placement with `signoff --early` on
it, and the project's own checks of the PHY views and the four-state reset
behaviour. Other targets:

| Target | Does |
|---|---|
| `make site-place`, `site-route`, `site-gds`, `site-views` | partition through placement, routing, GDS, abstract LEF and Liberty per corner |
| `make phy-views`, `check-phy-views` | PHY LEF and Liberty from their generator, and their check |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make bench`, `site-mutants`, `top-mutants` | testbenches and mutants under `signoff` |

## Documents

The specification is `doc/specification.rst`, the ports and registers
`doc/interface.rst`, the plan review `doc/design_review.rst`, the partition
budgets `doc/partition_budgets.rst` and the notes for chip integration
`doc/integration.rst`.
