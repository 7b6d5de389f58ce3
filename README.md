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

![ulta_top, release 1.0 (run R1)](runs/ulta_top_t5.png)

*The routed top of release 1.0 (2,574 x 1,671 um): four partitions, four
capture SRAMs in the central column and the PHY (a black box, blank) at the
south. The picture was rendered from run T5's GDS; rendered again from run
R1's, whose routed database is byte for byte the same, it gives the same
file.*

## Release 1.0

**Release 1.0 is commit ba20a48**, built and signed off by run R1: a clean
checkout of that commit with an empty build folder, `make signoff` (exit 0,
82 minutes), then `make handoff`, whose check passes, then `signoff run
--release` at each level (`runs/r1_release.rst`). The commits after
ba20a48 change documents, run records and `scripts/flat_report.tcl`, which
neither `make signoff` nor `make handoff` reads. R1's routed databases of
both levels have the same SHA-256 as those of the clean rebuild of f3e0551
(runs S5 and T5), and every figure that sign-off recorded is the same.
Every figure in this README comes from R1 unless it names another run.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ulta_site` (partition) | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 30 passed |
| `ulta_top` (top) | SIGNOFF OPEN, 29 passed, open: parasitics | SIGNOFF FAIL, 31 passed, failed: parasitics |

**The partition is signed off; the top is not.** Every check of the top
passes but one, which stays open as the one row of `signoff/pending`:

| Row | Reason |
|---|---|
| `ulta_top:parasitics` | tool: the eight serial lane nets (`rx_p`, `rx_n`) carry no wire (runs T4 and T5), because each port lies on its PHY pin where the PHY abuts the die edge; extraction gives them no parasitics and the check counts them as unannotated, while sign-off's own routing trace finds no open on them (tried again with signoff 1.6d on T5, same result). `make phy-keepout` stands in: each port overlaps its PHY pin on one layer |

The specification puts the PHY against the middle of the south edge with its
serial pins on that edge, and the lane ports on those pins, so no wire can
join them. Run R1 tried the row again with signoff 1.6d and got the same
result. The release bars let no row stand open, so the top's release run
fails on this row alone (`runs/release_top_signoff.txt`;
`runs/release_site_signoff.txt` for the partition). The project's PHY
keep-out check stands in for it and passes.

The hand-off (`make handoff`, listed in the integration notes, section 1)
builds GDS, abstract LEF, Liberty at three corners, netlist, SPEF at three
corners and SDC per mode for both levels, the top's own LEF and Liberty
included, with the PHY's views. Its check reads every view back and holds
the top's Liberty to the flat timing of its sample bus and AXI4-Lite ports:
they agree within 0.001 ns at both corners against the stated margin of
0.05 ns, and a damaged view fails (`runs/r1_handoff_check.txt`). RTL freeze
is declared at commit 312c825, with one change after it (see below).
`runs/index.rst` lists every run.

## Targets and results

Figures of run R1 (release 1.0, commit ba20a48) unless another run is
named. Flat figures are given with the flow platform's standard-cell
Liberty (revision 0.1.3), which the flow and sign-off read, and in brackets
with the kit's own copy (revision 0.1.4), which is slower.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | slack >= 0 | partition +0.308 ns; top +0.291 ns | R1 |
| Hold, fast corner | slack >= 0 | partition +0.055 ns; top +0.086 ns | R1 |
| AXI4-Lite clock, 61.44 MHz, and its crossings | slack >= 0 | every setup and hold item of both clocks passes; crossings pass | R1 |
| PHY port, 5.29 ns each way, flat with parasitics | slack >= 0 | +1.657 ns from the PHY, +0.755 ns into it (slow); hold +0.096 ns into it (fast) [0.1.4: +1.622, +0.714, +0.087] | R1, flat timing record (`runs/r1_flat_timing.rst`) |
| Whole design flat, both levels | slack >= 0 | setup +0.291 ns (slow), hold +0.044 ns (fast) [0.1.4: +0.054, +0.019]; `clk_core` skew 0.521 ns over all flip-flops | R1, flat timing record |
| PHY clock pin against its interface flops | 100 ps | 86 ps slow, 55 ps fast on the routed layout with sign-off's parasitics (48 and 35 ps after the tree) | T5 (same database as R1), integration notes |
| North sample bus, 3.3 ns | slack >= 0 | +2.318 ns (output setup, slow) | R1 |
| Latency beyond the programmed delay | <= 23 cycles, fixed | 22 cycles (9 in + 13 out), spread 0 | R1 bench |
| Loop update overhead | <= 2,000 cycles | 26,624 - 25,344 = 1,280 cycles (one lane) | R1 bench |
| Partition starting utilisation | 54% | 54% with scan flip-flops counted (857 x 760 um core) | S5 |
| Die area | partition 686,600 um2; top 4,301,000 um2 | 686,560 um2; 4,300,937 um2 | R1 |
| Channels between partitions | <= 50 um | 49.98 um | T5 (same database as R1) |
| PHY halo and routing over the PHY | none | no cell within 30 um, no signal wire over it | R1, keep-out check |
| Static IR drop, partition share | <= 1.0% | 0.125% | S5 |
| Static IR drop, top share | <= 2.0% | 0.983% on VDD and on VSS | R1 |
| VDDA drop and strap current density | <= 2.0%, DC limit | 0.109% (sign-off); 0.106% at 70 mA and 0.875 mA/um, 5.5% of the limit (own check) | R1, VDDA check |
| Slew and capacitance limits | none over | none at either level | R1 |
| DRC and LVS | clean | clean at both levels | R1 |
| Antenna ratio, strict reading of the kit's deck | <= 200, up to 220 may stand | 201.3 worst (two gates) | R1, strict antenna check |
| Scan chains | <= 1,000 flip-flops | 13 chains: 8 x 787, 752, 752, 752, 753, 92; all shift through | R1, scan shift |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | R1 |
| Top's Liberty view against flat port timing | within 0.05 ns | within 0.001 ns at slow and fast | R1, hand-off check |
| Cells, partition (estimate 16,000) | estimate | 12,300 synthesized, 14,292 placed | R1 (synthesized), S5 (placed) |
| Cells, top's own (estimate 14,000) | estimate | 17,913 synthesized with one MAC lane, 23,272 placed with tree and repair | R1 (synthesized), T5 (placed) |

`CORR_LANES` is 1: of the accepted range, it brings the top's own cell
count nearest to the estimate (run C1). The die is 2,574.24 x 1,670.76 um and
the partition 877.44 x 782.46 um (specification, section 8.2).

## Open items

- Top parasitics: the eight serial lane nets carry no wire, since each port
  lies on its PHY pin at the die edge, and sign-off's parasitics check
  counts them as unannotated. This stands as a limit of the command (a
  `tool:` row), tried again with signoff 1.6d in R1; `make phy-keepout`
  checks instead that each port overlaps its PHY pin. It is the only reason
  the top is not signed off, and the only failure of its release run.
- Global routing leaves about 20 overflows in the routing row that straddles
  the PHY's north edge, where the PHY's obstruction halves the capacity that
  its parallel pins leave through. Five attempts (listed in run record T5)
  did not remove them; detailed routing ends clean in every run.
- The top's mutant survivors (2, 7, 24, 27 and control 98) change no output
  that the specification fixes; run record T5 gives each verdict. Survivor 2
  needs a reset shorter than the specified minimum.
- The strict antenna reading finds two gates at 201.3 in the north corridor,
  within the 220 that may stand; T4's two PHY-band gates (405 and 570) were
  not traced by name, since T4's database was not kept.
- Two revisions of the standard-cell Liberty are installed: the flow
  platform's 0.1.3, which the flow, sign-off and every hand-off view use,
  and the kit's own 0.1.4, which is slower. Flat timing with 0.1.4 still
  closes (setup +0.054 ns, hold +0.019 ns), but with less margin; no stage
  implements or signs off against 0.1.4 (run record R1, flat timing).
- The hand-off check compares the top's Liberty with flat timing on the
  sample bus and AXI4-Lite ports only, at the slow and fast corners; the
  partition's Liberty, the scan and reset ports and the typical corner are
  read back but not compared.
- The locked `cells` limits are planned sizes with a 1.5 times allowance,
  which puts the bound at about twice each estimate. Measured sizes are
  given in the table above.

## RTL freeze

RTL freeze is declared at commit 312c825 (specification, section 1.3). Its
last change, made for run T2's crossing miss, registers the AXI request
address in `clk_core` before the register file decodes it. Later RTL changes
need a reason from a report, a review or a failing test. One has been made:
run T4's electrical report put three capture SRAM inputs over their slew
limit, so each capture SRAM has its own address and write-enable
flip-flops (commit e6474d7), with a fifth top scan chain for the 19 added
flip-flops. Coverage is 100% of lines and 98.5% of branches in the partition
(run S5) and 99.7% of lines and 98.6% of branches at the top (run T5).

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
| `make top-eco`, `top-eco-gds` | repair of the routed top in two rounds (flow variants `eco` and `eco2`), each reading sign-off's extraction of the layout before it; sign-off and the project checks read `eco2` |
| `make signoff` | both levels from their sources to GDS, the repair stage included, then `signoff --record` at each level and the project checks |
| `make unit`, `unit-case` | the unit testbenches, and one of them on a damaged copy, which must fail |
| `make phy-views`, `check-phy-views` | PHY LEF and Liberty from their generator, and their check |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make project-checks` | flat timing, VDDA, PHY keep-out, scan shift and the strict antenna reading on the routed top, each also on a damaged case that must fail |
| `make bench`, `coverage`, `site-mutants`, `top-mutants` | testbenches, coverage and mutants under `signoff` |
| `make handoff`, `handoff-check` | GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode of both levels, with the PHY's views, into `build/handoff/`; then every view read back and the top's Liberty held to its flat port timing |
| `make flat-report` | flat timing of both levels, each corner and mode, with sign-off's parasitics; `FLAT_CELL_LIB_DIR` picks the standard-cell Liberty (default: the kit's revision 0.1.4) |

To rebuild release 1.0 from committed files alone, from a clean checkout
with an empty `build/`:

    make signoff      # both levels to GDS, sign-off of each, project checks (82 min in R1)
    make handoff      # hand-off views and their check (2 min in R1)
    signoff run signoff/ulta_site.toml --release --out build/signoff/ulta_site_release
    signoff run signoff/ulta_top.toml --release --out build/signoff/ulta_top_release

The lock check applies only where sign-off finds the locked limits of the
specification; elsewhere it reports that it does not apply.

Each stage reruns when the content of its inputs changes. Build outputs go to
`build/`. `tests/unit/` holds the unit testbenches written with each unit;
`make unit` runs all seven (Icarus with the kit's cell and SRAM models, the
reference model's own bench in Verilator).

## Documents

The specification is `doc/specification.rst`, the ports and registers
`doc/interface.rst`, the plan review `doc/design_review.rst`, the partition
budgets `doc/partition_budgets.rst` and the notes for chip integration
`doc/integration.rst`.
