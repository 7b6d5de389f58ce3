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
whose views are written here) sits at the south edge.

![ulta_top, run T2](runs/ulta_top_t2.png)

*The routed top, run T2 (2,574 x 1,671 um): four partitions, four capture
SRAMs in the central column and the PHY (a black box, blank) at the south.*

**Status: not signed off.** The partition `ulta_site` gives `SIGNOFF PASS`
(run S4). The top `ulta_top` is routed and has a whole sign-off run with
failures in parasitics, electrical rules, slack, clock slew and DRC (run T2),
listed in `signoff/pending`; its grid and IR drop pass after a supply ECO on
the routed database. The figures below come from the runs
named: S4 was built from commit 721801a, and T2 from commit 41980ce with the
route-stage change of 0ffb667 and the supply ECO of 3b10447. `runs/index.rst`
lists every run. RTL freeze is not declared yet (see below).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | slack >= 0 | partition +0.308 ns; top -1.125 ns (15 endpoints, correlator) | S4, T2 |
| Hold, fast corner | slack >= 0 | partition +0.055 ns; top -0.034 ns (5 capture SRAM inputs) | S4, T2 |
| AXI4-Lite clock, 61.44 MHz | slack >= 0 | clk_axi paths +2.692 ns; crossing paths into the register file -0.869 ns against their 8.138 ns bound | T2 |
| PHY port, 5.29 ns each way, flat with parasitics | slack >= 0 | +1.598 ns in, +0.880 ns out, hold +0.300 ns (slow) | T2, flat timing |
| PHY clock pin against its interface flops | 100 ps | 51 ps slow, 26 ps fast | T2 |
| North sample bus, 3.3 ns | slack >= 0 | not reported apart; the worst setup paths of T2 are elsewhere | T2 |
| Latency beyond the programmed delay | <= 23 cycles, fixed | 22 cycles (9 in + 13 out), spread 0 | top bench |
| Loop update overhead | <= 2,000 cycles | 26,624 - 25,344 = 1,280 cycles (one lane) | top bench |
| Partition starting utilisation | 54% | 54% with scan flip-flops counted (857 x 760 um core) | S4 |
| Channels between partitions | <= 50 um | 49.98 um | T1, T2 |
| PHY halo and routing over the PHY | none | no cell within 30 um, no signal wire over it | T2, keep-out check |
| Static IR drop, partition share | <= 1.0% | 0.125% | S4 |
| Static IR drop, top share | <= 2.0% | 0.983% on VDD and on VSS (after the supply ECO) | T2 |
| VDDA drop and strap current density | <= 2.0%, DC limit | 0.109% (sign-off, 108 mW drawn); 0.106% at 70 mA and 0.875 mA/um, 5.5% of the limit (own check) | T2, VDDA check |
| DRC and LVS | clean | partition clean; top LVS clean, DRC 132 markers of NW.b1 | S4, T2 |
| Scan chains | <= 1,000 flip-flops | 12 chains: 8 x 787, 3 x 993, 92; all shift through | T2, scan shift |
| Cells, partition (estimate 16,000) | estimate | 12,300 synthesized, 14,292 placed | S4 |
| Cells, top's own (estimate 14,000) | estimate | 17,936 synthesized with one MAC lane | C1 |

`CORR_LANES` is 1: of the accepted range, it brings the top's own cell
count nearest to the estimate (run C1). The die is 2,574 x 1,671 um and the
partition 877 x 782 um.

## Open items

- Top electrical rules, setup and hold: the flow repairs nothing after global
  routing at the top, because every incremental global route stops on the
  overflow in the row under the PHY's parallel pins. Long wires found there
  stay unbuffered (run T2).
- Top grid and IR drop passed only after `eco_supply.tcl` joined four scan
  port buffers to the grid on the routed database; the stitching script is
  fixed, and the top has not been rerun with it.
- Top DRC: 132 markers of NW.b1 along the north edge of one capture SRAM,
  whose first row of cells lies too close to its n-well; the capture SRAMs
  need a wider halo.
- Top parasitics: the eight serial lane nets carry no wire, since each port
  lies on its PHY pin at the die edge, and sign-off's parasitics check counts
  them as unannotated. This stands as a limit of the command (a `tool:` row);
  `make phy-keepout` checks instead that each port overlaps its PHY pin.
- The top testbench catches 25 of 30 mutants (bar 26); the five survivors
  change no output that the specification fixes.
- Flat timing across both levels fails on the same correlator path
  (-0.579 ns) and capture SRAM input (-0.022 ns hold).
- The AXI crossing paths into the register file miss their 8.138 ns bound by
  0.869 ns (RTL change planned, see RTL freeze).

## RTL freeze

RTL freeze is not declared. The RTL last changed at commit ed22a73, and
coverage is 100% of lines and 98.5% of branches in the partition, 99.7% and
98.6% at the top. Run T2 calls for one more change: the crossing paths from
the AXI slave's held request registers through the address decode and read
multiplexer into the register file take 9.0 ns against their 8.138 ns bound,
so the core end of the crossing should register the held request before
decoding it.

## Tools

The build needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

The test command, which CI runs:

    make ci

It runs the PHY view check and the four-state reset check, the partition and
top testbenches and both levels' mutants under `signoff`, the partition's flow
through placement with `signoff --early` on it, and `signoff --early` on the
top synthesized with the partition as a black box. Other targets:

| Target | Does |
|---|---|
| `make site-place`, `site-route`, `site-gds`, `site-views` | partition through placement, routing, GDS, abstract LEF and one Liberty per corner |
| `make top-synth` ... `top-route`, `top-gds` | the top through each stage on the partition's views |
| `make phy-views`, `check-phy-views` | PHY LEF and Liberty from their generator, and their check |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make project-checks` | flat timing, VDDA, PHY keep-out and scan shift on the routed top |
| `make bench`, `site-mutants`, `top-mutants` | testbenches and mutants under `signoff` |
| `make handoff` | GDS, netlists, SPEF, partition LEF and Liberty, PHY views and SDC of both levels into `build/handoff/` |

Each stage reruns when the content of its inputs changes. Build outputs go to
`build/`. `tests/unit/` holds the unit testbenches written with each unit;
no make target runs them, and of those only the timeline's was rerun after
the timeline began sending the next tick's value.

## Documents

The specification is `doc/specification.rst`, the ports and registers
`doc/interface.rst`, the plan review `doc/design_review.rst`, the partition
budgets `doc/partition_budgets.rst` and the notes for chip integration
`doc/integration.rst`.
