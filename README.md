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

![ulta_top, run T4](runs/ulta_top_t4.png)

*The routed top, run T4 (2,574 x 1,671 um): four partitions, four capture
SRAMs in the central column and the PHY (a black box, blank) at the south.*

**Status: not signed off.** The partition `ulta_site` gives `SIGNOFF PASS`
(run S4, repeated with the same figures by `make signoff`'s partition run in
`build/signoff/ulta_site`). The top `ulta_top` has a whole sign-off run on its
repaired, routed database (run T4) in which 27 checks pass, including setup,
hold, clocks, DRC, LVS, IR drop and the testbench. Open at the top: three
capture SRAM input pins over their slew limit, the parasitics of the eight
analog serial lane nets (a limit of the command, a `tool:` row), 25 of 30
mutants caught against a bar of 26, and the record row. DRC now fails only
on a pending row that no longer matches a marker; that row is removed after
T4. S4 was built from commit 721801a, T4 from commit a9f1090. `runs/index.rst`
lists every run. RTL freeze is declared at commit 312c825.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | slack >= 0 | partition +0.308 ns; top +0.202 ns | S4, T4 |
| Hold, fast corner | slack >= 0 | partition +0.055 ns; top +0.056 ns | S4, T4 |
| AXI4-Lite clock, 61.44 MHz, and its crossings | slack >= 0 | every setup and hold item of both clocks passes; the crossing into the register file now ends on a `clk_core` stage register | T4 |
| PHY port, 5.29 ns each way, flat with parasitics | slack >= 0 | +1.779 ns from the PHY, +0.948 ns into it (slow) | T4, flat timing |
| PHY clock pin against its interface flops | 100 ps | 48 ps slow, 9 ps fast (after the tree) | T4 |
| North sample bus, 3.3 ns | slack >= 0 | +1.469 ns (output setup, slow) | T4 |
| Latency beyond the programmed delay | <= 23 cycles, fixed | 22 cycles (9 in + 13 out), spread 0 | top bench |
| Loop update overhead | <= 2,000 cycles | 26,624 - 25,344 = 1,280 cycles (one lane) | top bench |
| Partition starting utilisation | 54% | 54% with scan flip-flops counted (857 x 760 um core) | S4 |
| Channels between partitions | <= 50 um | 49.98 um | T4 |
| PHY halo and routing over the PHY | none | no cell within 30 um, no signal wire over it | T4, keep-out check |
| Static IR drop, partition share | <= 1.0% | 0.125% | S4 |
| Static IR drop, top share | <= 2.0% | 0.983% on VDD and on VSS | T4 |
| VDDA drop and strap current density | <= 2.0%, DC limit | 0.109% (sign-off, 108 mW drawn); 0.106% at 70 mA and 0.875 mA/um, 5.5% of the limit (own check) | T4, VDDA check |
| Slew and capacitance limits | none over | partition none; top 3 capture SRAM input pins over slew (worst 0.707 ns against 0.595 ns) | S4, T4 |
| DRC and LVS | clean | clean at both levels | S4, T4 |
| Scan chains | <= 1,000 flip-flops | 12 chains: 8 x 787, 997, 997, 996, 92; all shift through | T4, scan shift |
| Cells, partition (estimate 16,000) | estimate | 12,300 synthesized, 14,292 placed | S4 |
| Cells, top's own (estimate 14,000) | estimate | 17,800 synthesized with one MAC lane, 23,240 placed with tree and repair | T4 |

`CORR_LANES` is 1: of the accepted range, it brings the top's own cell
count nearest to the estimate (run C1). The die is 2,574.24 x 1,670.76 um and
the partition 877.44 x 782.46 um (specification, section 8.2).

## Open items

- Top electrical rules: three capture SRAM input pins (data and address)
  exceed the 0.595 ns slew limit at the slow corner by up to 0.11 ns. The
  flow's repair estimates these long nets below the extracted slew, and the
  repair stage estimates its new wires from placement.
- Top parasitics: the eight serial lane nets carry no wire, since each port
  lies on its PHY pin at the die edge, and sign-off's parasitics check counts
  them as unannotated. This stands as a limit of the command (a `tool:` row),
  tried again with signoff 1.6d; `make phy-keepout` checks instead that each
  port overlaps its PHY pin.
- The top testbench catches 25 of 30 mutants (bar 26). The five survivors
  (the correlator's active flag without reset, a weak-test operand reloaded
  early, the AXI settle count, capture SRAM write-through, a clock gate's
  test enable) change no output that the specification fixes.
- A stricter reading of the kit's antenna deck finds two gates in the PHY
  interface band at antenna ratios of 405 and 570 (limit 200), not traced to
  their nets; sign-off's antenna check and the kit's deck pass (run T4).
- The capture SRAMs 1 to 3 share one set of address flip-flops, which
  synthesis merged, so their address nets span about 330 um.
- The top's three `clk_core` scan chains hold 997, 997 and 996 flip-flops
  against the limit of 1,000; a few more flip-flops would need a fourth chain.

## RTL freeze

RTL freeze is declared at commit 312c825 (specification, section 1.3). Its
last change, made for run T2's crossing miss, registers the AXI request
address in `clk_core` before the register file decodes it. Later RTL changes
need a reason from a report, a review or a failing test. Coverage at the
freeze is 100% of lines and 98.5% of branches in the partition (sign-off run
at `build/signoff/ulta_site`), and 99.7% of lines and 98.6% of branches at
the top (`signoff run --only coverage,mutants`, out folder
`build/signoff/top_mut4`).

## Tools

The build needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`),
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

The test command, which CI runs:

    make ci

It runs the PHY view check, the four-state reset check and the unit
testbenches, the partition and top testbenches, coverage and mutants of both
levels under `signoff`, the partition's flow through placement with
`signoff --early` on it, and `signoff --early` on the top synthesized with the
partition as a black box. Other targets:

| Target | Does |
|---|---|
| `make site-place`, `site-route`, `site-gds`, `site-views` | partition through placement, routing, GDS, abstract LEF and one Liberty per corner |
| `make top-synth` ... `top-route`, `top-gds` | the top through each stage on the partition's views |
| `make top-eco`, `top-eco-gds` | repair of the routed top (flow variant `eco`), which sign-off and the project checks read |
| `make signoff` | both levels from their sources to GDS, the repair stage included, then `signoff` at each level and the project checks |
| `make unit`, `unit-case` | the unit testbenches, and one of them on a damaged copy, which must fail |
| `make phy-views`, `check-phy-views` | PHY LEF and Liberty from their generator, and their check |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make project-checks` | flat timing, VDDA, PHY keep-out and scan shift on the routed top |
| `make bench`, `coverage`, `site-mutants`, `top-mutants` | testbenches, coverage and mutants under `signoff` |
| `make handoff` | GDS, netlists, SPEF, partition LEF and Liberty, PHY views and SDC of both levels into `build/handoff/` |

Each stage reruns when the content of its inputs changes. Build outputs go to
`build/`. `tests/unit/` holds the unit testbenches written with each unit;
`make unit` runs all seven (Icarus with the kit's cell and SRAM models, the
reference model's own bench in Verilator).

## Documents

The specification is `doc/specification.rst`, the ports and registers
`doc/interface.rst`, the plan review `doc/design_review.rst`, the partition
budgets `doc/partition_budgets.rst` and the notes for chip integration
`doc/integration.rst`.
