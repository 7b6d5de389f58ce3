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

![ulta_top, release 2.0 (run R14)](runs/r14_ulta_top.png)

*The routed top of release 2.0 (2,574 x 1,671 um), rendered from run R14's
GDS: four partitions, four capture SRAMs in the central column and the PHY
(a black box, blank) at the south. R14's partition is
`runs/r14_ulta_site.png`.
Release 1.2's picture, with the cells of its metal ECO marked, is
`runs/r3_ulta_top.png`.*

## Release 2.0

**Release 2.0 is commit 3cf6650**, built and signed off by run R14
(`runs/r14_release.rst`). It is a new build of release 1.2's function at
both levels, for power and area, and reads 0x00000200 in `REVISION`. A
change of `SITE_ENABLE` applies to whole timeline values, with the same
timing as a change of `DELAY` (specification, section 5.1). R14 built both
levels from an empty build folder on 26 December: `make signoff
NUM_CORES=8` ran every stage with the flow of 1290fa6 (02:18 to 03:13
UTC) and was stopped in the partition's sign-off, and the same command at
3cf6650, whose commits add a project check and a bench test and change no
stage's input, reused every stage and ran sign-off and every later step
(03:22 to 04:20 UTC, every step passed); then `make handoff`, whose check
passes (both levels' Liberty within 0.003 ns of flat port timing at three
corners in both modes), `make measure` and `signoff run --release` at each
level. Run C14, the same `make signoff` at 3cf6650 in a clean checkout
with an empty build folder (03:22 to 05:16 UTC, every step passed), gave
R14's databases byte for byte, its GDS files apart from their date stamps,
and the same figures. The commits after 3cf6650 change documents, run
records and `runs/signoff.csv`.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `ulta_site-release_2_0` (partition) | **SIGNOFF PASS**, 29 checks passed | **SIGNOFF PASS**, 30 passed |
| `ulta_top-release_2_0` (top) | SIGNOFF OPEN, 30 passed, open: parasitics | SIGNOFF FAIL, 31 passed, failed: parasitics |

**The partition is signed off. The top is not**: sign-off leaves open only
the parasitics `tool:` row of every release (section Release 1.0), and one
of release 2.0's own targets is open, the top's global-routing overflow,
after four attempts. Both are rows of `signoff/pending`.

| Target | Release 1.2 (R6) | Release 2.0 (R14) | Goal |
|---|---|---|---|
| Top `power_mw` | 258.45 mW | 229.57 mW | 243.4 |
| Digital power (less the PHY's 108.0 mW) | 150.45 mW | 121.57 mW (-19.2%) | 135.4 |
| Partition `power_mw` | 27.02 mW | 21.98 mW | |
| Top's placed cells, spares aside | 23,332 | 21,132 (-9.4%) | 21,460 |
| Partition's cell area, spares aside | 227,633 um2 | 215,627 um2 | 227,633 |
| Setup, slow, top / partition | +0.022 / +0.307 ns | +0.393 / +0.307 ns | +0.10 |
| Hold, fast, top / partition | +0.087 / +0.057 ns | +0.092 / +0.079 ns | +0.03 |
| Flat, Liberty 0.1.3, setup / hold, functional | +0.022 / +0.046 ns | +0.337 / +0.092 ns | 0 |
| Flat, Liberty 0.1.4, setup / hold, functional | -0.079 / +0.020 ns | +0.112 / +0.069 ns | 0 |
| Flat, shift mode, slow, `rst_n` to the partitions (0.1.4 / 0.1.3) | +0.152 ns (release 1.0, 0.1.4) | +1.695 / +1.726 ns | 0 |
| `clk_core` spread, flat, slow | 0.521 ns | 0.223 ns | 0.35 |
| PHY clock pin against its port flip-flops | +0.086 ns | -0.038 ns | 0.100 |
| Global routing overflow, top / partition | 20 / 0 | **20** (open) / 0 | 0 |
| Spare fix of 50 gates and 10 flip-flops, top / partition | 824.2 / 288.3 um | 265.3 / 292.0 um | 300 |
| Nearest spare group, top / partition | 130.9 / 108.7 um | 133.7 / 106.9 um | 150 |
| Fewest spare flip-flops in a group | 0 | 4 | 2 |
| Floorplan and scan check, both routed levels | not run | every item passes | |
| Wide-line spacing (M1.e, M1.f, Mn.e, Mn.f), both levels' GDS | not run | no marker | none |

Figures are from R14: sign-off's `report.json` of each level, `make
measure` (cells), `make rel20-flat-report`, `make clock-spread`, `make
rel20-spare-reach`, `make rel20-floorplan` and `make wide-space`; release 1.2's from run R6
and the records it cites. Both dies and the partition's core are release
1.2's: the partition keeps release 1.0's 857.28 x 759.78 um core
(specification, section 8.2), 54.1% at release 2.0's synthesis.

What changed, each answering a line of run R6's measurement or a report
(`runs/q5_release_2_0.rst`, `runs/r8_release.rst`, `runs/r10_release.rst`,
`runs/r12_release.rst`, `runs/r13_release.rst`, `runs/r14_release.rst`; flow in `flow/release_2_0/`,
each setting with its reason beside it):

- The clock tree is `sg13g2_buf_8` branches and `sg13g2_buf_4` leaves
  without dummy loads, where every tree cell was `sg13g2_buf_16`; the clock
  network took 18.76 of the top's own 42.38 mW and 9.70 of the partition's
  27.02 mW (R6), and takes 8.81 of 33.60 mW and 4.52 of 21.98 mW (R14).
- At the top a balancing step after the tree aligns clock gates, partition
  pins and far leaves; each repair round on the routed top resizes clock
  drivers, the PHY's clock buffer and the partitions' clock taps on
  sign-off's extraction, and puts a delay element in front of each clock
  subtree whose flip-flops all arrive early; spare flip-flops far from
  their leaf's driver move to a nearer leaf. In the partition, flip-flops
  that the tree builder hung on branch nets move onto leaves.
- Tie cells are shared by up to eight loads in 60 um tiles (1,418 tie
  cells held one `RESET_B` each at the top, 396 in each partition, in R6;
  270 and 79 in R14).
- Spare groups are placed before the tree with four flip-flops each, at
  75 um pitch along the north corridor, and with added groups wherever a
  fix would reach beyond 280 um (specification, section 8.4).
- The register file instantiates the `REVISION` ties, so that the value
  can still change in metal (interface specification, section 5.5).
- The repair rounds aim at 0.35 ns of setup slack, so that the kit's
  Liberty 0.1.4, slower than the flow's 0.1.3, also closes.
- The partition's read side samples the site enable with the delay and
  fraction at each value's read, and the Farrow pipeline carries it with
  the value's four words, its gated clock running while an enabled word is
  in it (patches in `eco/release_2_0/`). The partition bench changes the
  enable at every cycle of the sample period and compares every word (its
  tests `enable` and `disabled` fail on the earlier RTL). Releases 1.0 to
  1.2 keep their Farrow pipeline, in which a change of `SITE_ENABLE` acts
  at once on the words already in it; their layouts are unchanged.
- The partition's Metal5 stripes lie midway between two rails, 0.78 um
  from the rails' stacked vias to TopMetal1; at 0.23 um they broke rule
  M5.e beside a wide line, which neither pdngen nor the kit's deck, with
  its shielding, marks. `make wide-space`, in `make signoff`, runs the
  wide-line spacing rules of Metal1 to Metal5 on both levels' GDS with
  shielding off (design review, E14).
- The top bench's `edge` run moves site 1 to lag -15 for a second loop
  update, which must be acquired, so that a start pass of the correlator
  that reads site 0 one sample late fails the bench; `make rel20-faults`
  makes that fault in a copy of the correlator (design review, E15).
- In shift mode `rst_n` reaches every register through both reset
  synchronizers' bypass under the top's bound of one `clk_core` period.
  The top's shift constraints give the top 4.0 ns of it up to each
  partition's `rst_n` pin and the partition's give the partition the other
  4.138 ns, so that each level's sign-off times its share; the partition's
  flow leaves `scan_mode` free so that it times the bypass too, and the
  partition's scan ports are budgeted with the top's buffers (5.256 ns
  functional, 18.0 ns shift). The derivation is in the partition budgets
  (`doc/partition_budgets.rst`, sections 1, 2 and 4).

Open in release 2.0, each in `signoff/pending` and the run record:

- the top's 20 global-routing overflows at the PHY's north edge, where the
  PHY's parallel pins stand at 2.88 um pitch in narrow pockets of its
  obstruction; four attempts left them, and detailed routing ends clean;
- the parasitics `tool:` row, as in every release, tried again in R14.

`make signoff` builds and signs off release 2.0, with its project checks
(`make wide-space` among them), the flat report with both Liberty revisions, the floorplan and scan check
of both routed levels, the flat clock spread and the spare reach. `make
handoff` gathers release 2.0 by default. CI (`make ci`) runs release 2.0's
bench, coverage, mutants, four-state check and faults, its early
placement and the floorplan and scan check of the placed partition. The
ECO scripts, patches and checks of releases 1.0 to 1.2 (`make
signoff-1.2`, `signoff-1.1`, `signoff-1.0`, `function-1x`) stay in the
tree outside `make signoff` and CI. They run at commit 3f401c8: run R11
rebuilt release 1.2 there with `make signoff-1.2`, byte-equal to run R5,
with the verdicts of section Release 1.2. At later commits their
partition floorplan stage reruns (`ULTA_SITE_CORE`, from 342445a), and
from ea03e29 their partition's flow and sign-off read release 2.0's
partition constraints, and from 1290fa6 their partition grid is release
2.0's. CI (`.ci/run` in a clean clone with an empty HOME)
passed at commit cef7944 (release 2.0's records of run R14) in 19.3
minutes; the later commits change only documents and run records.

## Release 1.2

**Release 1.2 is commit 3413765**, built and signed off by run R5
(`runs/r5_release.rst`). Each site's `STATUS` register gains the sticky bit
`LOCK_LOST` (interface specification, sections 4.2 and 5.4). A fall of the
site's lock sets it; a write to that `STATUS` or a core reset clears it.
`REVISION` reads 0x00000102 (section 5.5). The change is a metal-only ECO on
release 1.1's routed top:

- 50 spare cells take the new logic, eight of them flip-flops;
- two REVISION ties are reconnected;
- no cell is added, removed, resized or moved;
- no mask above Metal3 changes;
- the partition is release 1.1's, unchanged.

R5 was one `make signoff` in a clean checkout with an empty build folder
(114 min, exit 0, with CI running alongside); that recipe is now `make
signoff-1.2`, and `make handoff` takes release 1.2 by the variables under
Use below. It rebuilt releases 1.0 and
1.1, then ran the release 1.2 ECO, sign-off and the project checks. Then
came `make handoff`, whose check passes, and `signoff run --release` at
each level.

Every database, view and routed layout came out byte for byte as in run R3
(`runs/r3_release.rst`), which built commit 8c97e2f. The GDS differs only
in its dates. The layout figures and the picture are therefore R3's, and
R5 gives the same values. Commit 3413765 adds, after R3:

- a test in the release 1.2 bench: a core reset pulsed in scan mode
  between two clock edges must leave `LOCK_LOST` clear;
- the sentence of interface specification 5.4 that the test rests on;
- a tenth `LOCK_LOST` fault.

Run R3's top missed the mutant bar at 25 of 30, on survivor 25 (`sts_lock`
without reset). The new test catches that mutant: without its reset,
`sts_lock` keeps the lock through such a pulse, and `LOCK_LOST` is set by a
fall that happened inside the reset. Run R4 (`runs/r4_rebuild.rst`) had
rebuilt R3's successor bd7e69a byte for byte as well. The commits after
3413765 change only documents, run records and the reasons in
`signoff/pending`. Every figure in this README comes from R3, and equals
R5's, unless it names another run.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ulta_site` (partition, release 1.1) | **SIGNOFF PASS**, 30 checks passed | **SIGNOFF PASS**, 31 passed |
| `ulta_top` (top, release 1.2) | SIGNOFF OPEN, 30 passed, open: parasitics, goals | SIGNOFF FAIL, 31 passed, failed: parasitics, goals |

**The partition is signed off and the top is not.** The top is open on two
rows of `signoff/pending`, both `tool:` rows:

- parasitics, the row of releases 1.0 and 1.1: the serial lane nets carry
  no wire. R5 tried it again, with the same result.
- goals, on `cells_added`: the figure counts as added the two REVISION ties
  that release 1.1 placed with open outputs. Sign-off's own dump of
  release 1.1 lists both by name at the same places, as instances with no
  connection, yet the figure counts them as added. `make rel12-new-cells` stands in and finds no new cell;
  `frozen` finds no placement change. Run R11 tried both rows again on a
  byte-equal rebuild at commit 3f401c8, with the same figures.

Mutants pass at 26 of 30 and control 19 of 20. The survivors are 3, 7,
24 and 27, as in release 1.1.

`frozen` passes against release 1.1's database with base layers, placement,
clock tree, pins, outline and the masks Via3 to TopMetal2 held; `equiv` and
`rtl` prove the layout equal to the release 1.2 RTL; DRC, LVS, routing,
antenna, electrical and timing pass, and every project check passes (scan
shift with the new flip-flops on chain 9, 760 long).

| Figure | Release 1.2 (R3) |
|---|---|
| Cells rewired (`eco/rewired_cells.py`) | 56, of which 50 spares, `rev_or_0`, `rev_or_1`, `rev_alt_0`, `rev_alt_1`, `reg_rdata[1]`, `tl_load_arm` |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (`frozen`; its `cells_added` figure reads 2, see above) |
| Nets rerouted (`frozen`) | 124 |
| Masks changed | Metal1, Via1, Metal2, Via2, Metal3 |
| Setup, slow corner | +0.022 ns (R2: +0.298 ns); the new read path of `STATUS` bit 1 |
| Hold, fast corner | +0.087 ns (R2: +0.086 ns) |
| Spares left at the top | 55 groups, 1,340 cells, 148 flip-flops; reach unchanged (130.9 um, 824.2 um, 850.8 um in the channels) |

Release 1.2 is kept apart from release 1.1 as 1.1 is from 1.0. Its RTL,
model and testbench changes are patches in `eco/release_1_2/`, applied by
`make rel12-sources` to a copy of release 1.1's patched sources in
`build/release_1_2/` (`designs/ulta_top_1_2.json`). `eco/ulta_top_1_2.py`
makes the connection changes on a copy of release 1.1's final top,
`eco/metal_route.py` routes the changed nets on Metal2 and Metal3 in a
session read from DEF in which every other wire is fixed, and
`eco/metal_merge.py` writes the wires back (`eco/release_1_2.mk`). The top's
configuration is `signoff/ulta_top_1_2.toml`, with the same locked limits,
`[frozen]` against release 1.1 and goals of no cell added, removed, resized
or moved.

## Release 1.1

**Release 1.1 is commit c4e9306**, built and signed off by run R2
(`runs/r2_release.rst`). It adds a read-only REVISION register at 0x00C
(interface specification, section 5.5) and spare cells at both levels
(specification, section 8.4), by ECO on release 1.0's routed databases,
which keep their placed cells, clock trees, pins and outlines. R2 was one
`make signoff` in a clean checkout with an empty build folder, which
rebuilt release 1.0's databases as R1 did (the same SHA-256) and then ran
the ECO stages, sign-off and the project checks; then `make handoff`,
whose check passes, and `signoff run --release` at each level. The commits
after c4e9306 add documents and run records, the REVISION fault check of
CI, and two fixes to project-check recipes that only release 1.0's
`make signoff-1.0` reaches (open items); `make signoff` and `make handoff`
run the same for release 1.1 as in R2. Figures of this section come from
R2. Release 1.1 is signed off alone by `make signoff-1.1`.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ulta_site` (partition) | **SIGNOFF PASS**, 30 checks passed | **SIGNOFF PASS**, 31 passed |
| `ulta_top` (top) | SIGNOFF OPEN, 31 passed, open: parasitics | SIGNOFF FAIL, 32 passed, failed: parasitics |

As in release 1.0, **the partition is signed off and the top is not**: the
top is open only on the row `ulta_top:parasitics` of `signoff/pending`, a
`tool:` row (section Release 1.0 below gives its reason), which R2 tried
again with the same result. The `[frozen]` check passes at both levels
against release 1.0's databases, `equiv` and `rtl` prove the patched top
equal to release 1.1's RTL, and every project check passes. The hand-off
(`make handoff`, integration notes, section 1) now holds both levels'
Liberty views to their own flat port timing, scan and reset ports included:
the partition's agree within 0.001 ns and the top's within
0.003 ns at the slow and fast corners, against a margin of 0.05 ns
(`runs/r2_handoff_check.txt`). Its partition LEF carries every pin's antenna
figures, with which the top's antenna check now counts the partitions'
inputs (R1's noted that it could not) and finds no violation, and each
level's netlist is its layout's, antenna diodes included.

The ECO, as sign-off's `frozen` check counts it (`runs/r2_release.rst`
gives the cells by kind, the timing before and after, and the marked
pictures):

| Level | Cells added | Removed | Resized | Moved | Nets rerouted |
|---|---|---|---|---|---|
| `ulta_site` | 598 | 0 | 0 | 0 | 326 |
| `ulta_top` | 1,377 | 0 | 0 | 0 | 670 |

At the top, 58 cells make the REVISION register: a tie cell and a spare
tie cell of the other value for each of its 16 value bits, one AND-OR gate
a bit into the read data register, the address decode and the response
change, and two buffers that take the scan load of two full nets. The rest,
and all of the partition's, are spare groups (24 in each partition, 55 at
the top), with the tie-low cells of their inputs and, at the top, two
antenna diodes. The flip-flops of the spare groups are new registers on
existing clock leaves, which `[frozen]` allows by name.

Release 1.1 is kept apart from release 1.0 as the statement of work asks of
an ECO. The frozen RTL, testbench and flow scripts of release 1.0 are
unchanged, so `make` rebuilds release 1.0's databases from them. The RTL,
reference model and testbench changes of release 1.1 are patches in
`eco/release_1_1/`, which `make eco-sources` applies to a copy in
`build/release_1_1/`; `designs/ulta_top_eco.json` names that copy, and the
top's release 1.1 netlist for equivalence is synthesized from it. The ECO
scripts are `eco/ulta_site.tcl` and `eco/ulta_top.tcl`, run by `eco/eco.mk`
on copies of release 1.0's final databases in the flow variant
`release_1_1`. Each level has its own sign-off configuration for release
1.1 (`signoff/ulta_site_eco.toml`, `signoff/ulta_top_eco.toml`), with the
same locked limits, a `[frozen]` table against release 1.0's database and
its own goals (no cell removed, moved or, in the partition, resized).

## Release 1.0

**Release 1.0 is commit ba20a48**, built and signed off by run R1: a clean
checkout of that commit with an empty build folder, `make signoff` (exit 0,
82 minutes), then `make handoff`, whose check passes, then `signoff run
--release` at each level (`runs/r1_release.rst`). The commits after
ba20a48 change documents, run records and `scripts/flat_report.tcl`, which
neither `make signoff` nor `make handoff` reads. R1's routed databases of
both levels have the same SHA-256 as those of the clean rebuild of f3e0551
(runs S5 and T5), and every figure that sign-off recorded is the same.
Run R2 rebuilt release 1.0's databases byte for byte as the base of
release 1.1. `make signoff-1.0` signs off release 1.0 alone with its own
configurations. Run once after R2 on a build folder holding release 1.0's
databases (not a clean run), it gave the verdicts of R1 at every check but
`record`, which compares with `runs/signoff.csv`, now holding release 1.1's
figures under the same level names (cell area 4.5% and 5.5% lower), and,
at the top, `levels`, which follows the partition's verdict. Its project
checks exposed two faults of their recipes on release 1.0's layout, both
fixed after R2 (see open items); with the fixes every project check passes on release 1.0's layouts.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ulta_site` (partition) | **SIGNOFF PASS**, 28 checks passed | **SIGNOFF PASS**, 30 passed |
| `ulta_top` (top) | SIGNOFF OPEN, 29 passed, open: parasitics | SIGNOFF FAIL, 31 passed, failed: parasitics |

**The partition is signed off; the top is not.** Every check of the top
passes but one, which stays open as the one row of `signoff/pending`:

| Row | Reason |
|---|---|
| `ulta_top:parasitics` | tool: the eight serial lane nets (`rx_p`, `rx_n`) carry no wire (runs T4, T5, R1 and R2), because each port lies on its PHY pin where the PHY abuts the die edge; extraction gives them no parasitics and the check counts them as unannotated, while sign-off's own routing trace finds no open on them (tried again with signoff 1.6d on T5, R1 and R2, same result). `make phy-keepout` stands in: each port overlaps its PHY pin on one layer |

The specification puts the PHY against the middle of the south edge with its
serial pins on that edge, and the lane ports on those pins, so no wire can
join them. Run R1 tried the row again with signoff 1.6d and got the same
result. The release bars let no row stand open, so the top's release run
fails on this row alone (`runs/release_top_signoff.txt`;
`runs/release_site_signoff.txt` for the partition). The project's PHY
keep-out check stands in for it and passes.

Release 1.0's hand-off check held only the top's Liberty to flat timing
(within 0.001 ns, `runs/r1_handoff_check.txt`). `runs/index.rst` lists
every run.

## Targets and results

Release 2.0, figures of run R14 (commit 3cf6650), with sign-off's
parasitics. Flat figures with the flow platform's Liberty (revision 0.1.3),
which the flow and sign-off read, and in brackets with the kit's own
(revision 0.1.4).

| Target | Limit | Measured, release 2.0 | Run |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | slack >= +0.10 ns | partition +0.307 ns; top +0.393 ns | R14 |
| Hold, fast corner | slack >= +0.03 ns | partition +0.079 ns; top +0.092 ns | R14 |
| AXI4-Lite clock, 61.44 MHz, and its crossings | slack >= 0 | every setup and hold item of both clocks passes; crossings pass | R14 |
| PHY port, 5.29 ns each way, flat with parasitics | slack >= 0 | +1.731 ns from the PHY, +0.690 ns into it (slow) | R14, project checks |
| Whole design flat, both levels, three corners, both modes | slack >= 0 | functional setup +0.337 ns (slow), hold +0.092 ns (fast) [0.1.4: +0.112, +0.069]; shift mode, slow: `rst_n` through both reset bypasses into the partitions +1.726 ns [0.1.4: +1.695], the top's part 2.886 ns of its 4.0 ns [0.1.4: 2.904]; all six sessions pass with each revision | R14, `make rel20-flat-report` (in `make signoff`) |
| `clk_core` spread over all flip-flops, flat, slow | <= 0.35 ns | 0.223 ns (top's own 0.217 ns, 2.525 to 2.742 ns; each partition's 0.141 to 0.143 ns) | R14, `make clock-spread` |
| PHY clock pin against its interface flops | 100 ps | -38 ps (slow) | R14, `make clock-spread` |
| Power at the workload | top <= 243.4 mW | 229.57 mW, digital 121.57 mW; partition 21.98 mW | R14 |
| Top's placed cells, spares aside | <= 21,460 | 21,132 | R14, `make measure` |
| Partition's cell area, spares aside | <= 227,633 um2 | 215,627 um2 | R14, `make measure` |
| Global routing overflow | 0 at each level | **20** at the top (open), 0 in the partition | R14 |
| Latency beyond the programmed delay | <= 23 cycles, fixed | 22 cycles, spread 0 | R14 bench |
| Loop update overhead | <= 2,000 cycles | 1,280 cycles | R14 bench |
| REVISION register | 0x00000200, read-only | read in the bench; `equiv` and `rtl` pass against release 2.0's RTL | R14 |
| `SITE_ENABLE` change | whole timeline values, as `DELAY` | partition bench tests `enable` (56 changes, at least eight at each cycle of the period) and `disabled`, every word compared | R14 bench |
| Spare cells: fewest flip-flops, nearest group, fix of 50 gates and 10 flip-flops | 2; 150 um; 300 um | 4 at both levels; 106.9 / 133.7 um; 292.0 / 265.3 um (partition / top) | R14, `make rel20-spare-reach` |
| Partition starting utilisation, die areas | 54%; locked | release 1.2's core and dies: 686,562 and 4,300,937 um2 | R14 |
| Floorplan and scan targets: channels, corridor, PHY halo and wires, pin sides, orientations, SRAM rows, layers, chains | as specified | every item passes on both routed levels (channels 49.98 um, corridor 40.74 um, 0 wires over the PHY) | R14, `make rel20-floorplan` |
| Static IR drop, partition / top share | <= 1.0% / 2.0% | 0.084% / 0.983% | R14 |
| VDDA drop and strap current density | <= 2.0%, DC limit | 0.106% at 70 mA, 0.875 mA/um (own check) | R14, VDDA check |
| DRC, LVS, slew and capacitance | clean, none over | clean at both levels | R14 |
| Wide-line spacing, M1.e, M1.f and M2.e to M5.f | the kit's rules | no marker at either level; the damaged layout fails on M5.e | R14, `make wide-space` |
| Antenna ratio, strict reading of the kit's deck | <= 200, up to 220 may stand | no gate over 200 | R14, strict antenna check |
| Scan chains | <= 1,000 flip-flops | 13 chains at the top, the longest 788 (partition) and 755 (top); all shift through; spare flip-flops off the chains | R14, scan shift, floorplan check |
| Mutants caught | top 26 of 30, partition bars | top 26 of 30, control 19 of 20; partition 29 of 30, control 19 of 20 (bar 14) | R14 |
| Liberty views against flat port timing | within 0.05 ns | partition within 0.002 ns, top within 0.003 ns, at slow, typical and fast, functional and shift mode | R14, hand-off check |
| Cells, partition / top's own (estimates 16,000 / 14,000) | estimate | 12,626 / 17,818 synthesized; 14,618 / 23,238 placed with 648 / 2,106 spare cells | R14 |

Release 1.2, figures of run R3 (release 1.2's layout, commit 8c97e2f; the partition is
release 1.1's), which run R5 (commit 3413765) rebuilt byte for byte with the
same figures, unless another run is named; R2 figures are release 1.1's and R1
figures release 1.0's, which the later ECOs did not change. Flat
figures are given with the flow platform's standard-cell Liberty (revision
0.1.3), which the flow and sign-off read, and in brackets with the kit's own
copy (revision 0.1.4), which is slower.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup, slow corner with OCV | slack >= 0 | partition +0.307 ns; top +0.022 ns (R2: +0.298 ns) | R3 |
| Hold, fast corner | slack >= 0 | partition +0.057 ns; top +0.087 ns | R3 |
| AXI4-Lite clock, 61.44 MHz, and its crossings | slack >= 0 | every setup and hold item of both clocks passes; crossings pass | R3 |
| PHY port, 5.29 ns each way, flat with parasitics | slack >= 0 | +1.655 ns from the PHY, +0.755 ns into it (slow); hold +0.096 ns into it (fast) [0.1.4: +1.620, +0.715, +0.086] | R3, flat timing record (`runs/r3_flat_timing.rst`) |
| Whole design flat, both levels | slack >= 0 | setup +0.022 ns (slow), hold +0.046 ns (fast) [0.1.4: **-0.079** on release 1.2's new read path, +0.020]; `clk_core` skew 0.521 ns over all flip-flops | R3, flat timing record |
| PHY clock pin against its interface flops | 100 ps | 86 ps slow, 55 ps fast on the routed layout with sign-off's parasitics (48 and 35 ps after the tree) | T5 (release 1.0; the ECO added no cell on that tree), integration notes |
| North sample bus, 3.3 ns | slack >= 0 | +2.301 ns (output setup, slow) | R2 |
| Latency beyond the programmed delay | <= 23 cycles, fixed | 22 cycles (9 in + 13 out), spread 0 | R2 bench |
| Loop update overhead | <= 2,000 cycles | 26,624 - 25,344 = 1,280 cycles (one lane) | R2 bench |
| REVISION register | 0x00000102, read-only | read after reset, during a loop update and after a write in the bench; `equiv` and `rtl` prove the patched layout | R3 |
| STATUS.LOCK_LOST | set by a fall of lock, cleared by a write or core reset, set wins | bench run `lock_lost` at the exact cycles and after a reset in scan mode; ten faults each fail the bench (`make rel12-faults`) | R5 |
| Metal-only change | no cell changed, nothing above Metal3 | `frozen` holds base layers, placement, clock tree and Via3 to TopMetal2; 124 nets rerouted | R3 |
| Spare cells, nearest group | about 150 um | 108.7 um in the partition; 130.9 um at the top outside the channels between partitions (850.8 um in them, where no group may stand), unchanged after release 1.2 used 50 | R2, R3, spare reach (`eco/spare_reach.tcl`) |
| Spare cells, a fix of 50 gates and 10 flip-flops | in metal alone, anywhere | within 288.3 um in the partition and 824.2 um at the top of any row point near logic | R2, spare reach |
| Partition starting utilisation | 54% | 54% with scan flip-flops counted (857 x 760 um core) | S5 |
| Die area | partition 686,600 um2; top 4,301,000 um2 | 686,562 um2; 4,300,937 um2 | R2 |
| Channels between partitions | <= 50 um | 49.98 um | T5 (outline frozen since) |
| PHY halo and routing over the PHY | none | no cell within 30 um, no signal wire over it | R2, keep-out check |
| Static IR drop, partition share | <= 1.0% | 0.125% | R2 |
| Static IR drop, top share | <= 2.0% | 0.983% on VDD and on VSS | R3 |
| VDDA drop and strap current density | <= 2.0%, DC limit | 0.109% (sign-off); 0.106% at 70 mA and 0.875 mA/um, 5.5% of the limit (own check) | R2, VDDA check |
| Slew and capacitance limits | none over | none at either level | R3 |
| DRC and LVS | clean | clean at both levels | R3 |
| Antenna ratio, strict reading of the kit's deck | <= 200, up to 220 may stand | 201.3 worst (two gates in the north corridor, as in release 1.0) | R3, strict antenna check |
| Scan chains | <= 1,000 flip-flops | 13 chains: 8 x 787, 752, 760, 752, 753, 92; all shift through; release 1.2's eight flip-flops on chain 9, other spare flip-flops off the chains | R3, scan shift |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (R3, before the scan-mode reset test: 25 of 30) | R5 |
| Liberty views against flat port timing | within 0.05 ns | partition within 0.001 ns, top within 0.003 ns, at slow, typical and fast, functional and shift mode | R3, hand-off check |
| Cells, partition (estimate 16,000) | estimate | 12,300 synthesized, 14,914 placed with 622 spare cells | R2 |
| Cells, top's own (estimate 14,000) | estimate | 17,796 synthesized with one MAC lane (release 1.1 RTL), 24,722 placed with tree, repair, patch and 1,390 spare cells | R2 |

`CORR_LANES` is 1: of the accepted range, it brings the top's own cell
count nearest to the estimate (run C1). The die is 2,574.24 x 1,670.76 um and
the partition 877.44 x 782.46 um (specification, section 8.2).

## Open items

- Release 2.0's global routing at the top: 20 overflows in the row along
  the PHY's north edge, as in every release (`release_2_0.global_route_overflow`
  in `signoff/pending`, four attempts in release 2.0); detailed routing ends
  clean. The partition routes with none.
- Release 2.0's flow balances the clock on placement parasitics and
  corrects it on the routed top in two repair rounds, by buffer sizes for
  late subtrees and by one delay element a round for each early subtree,
  chosen from four; routed arrivals moved up to 0.2 ns from the estimate
  (run R7). The flat spread is 0.223 ns in R14 (0.300 ns in R13). The
  rounds judge the top's flip-flops against their median and read the
  partitions' windows only to size their tap buffers, and two routed
  layouts (R13's and R14's) have been through them, so the margin on
  another layout is not known.
- `make wide-space` holds Metal1 to Metal5 to the kit's wide-line spacing
  rules (M1.e, M1.f, Mn.e, Mn.f) with shielding off; every other rule is
  judged by sign-off's DRC alone. The kit's own deck was run once in full
  on R14's partition GDS (main and extra rules, density left out, 22
  minutes on four cores, not part of `make signoff`): its one rule with
  markers is `metal1_pin_Offgrid`, 512 pin shapes, all inside the kit's
  SRAM cell `RM_IHPSG13_1P_512x32_c2_bm_bist`. On the top's GDS the
  deck's main rules (extra rules and density left out, 25 minutes on three
  cores) mark the same rule alone, 4,608 pin shapes, all inside the kit's
  SRAMs: 4,096 in the partitions' eight 512x32 SRAMs and 512 in the cell
  `RM_IHPSG13_1P_256x32_c2_bm_bist` of the four capture SRAMs. The extra
  rules were not run on the top.
- Releases 1.0 to 1.2, built at commit 3f401c8, keep the earlier partition
  grid, whose Metal5 stripes stand 0.23 um from the rails' via stacks, so
  their partitions carry the same M5.e places as b142e71's (by the same
  script; `make wide-space` was not run on them).
- The top bench catches a wrong lag -16 sum of site 1 only through
  `OFFSET` and `DELAY` in the `edge` run: `PEAK` reads the same magnitude
  under that fault, only site 2 exercises lag -16 of the branch that moves
  to the next site, site 3 has no peak at lag -16 or -15 in any run, and
  the total of the weak test is checked only through its flag at one
  threshold.
- The top's sign-off times its 4.0 ns share of the shift-mode reset bound
  through the partition's functional view, whose `rst_n` setup arc
  (-0.259 ns at the slow corner in R12's partition; not read for R14's) widens it; the flat report holds
  the whole bound.
- Partition mutants 6 and 92 (control) survive in release 2.0's draw, with
  control 102 of R4: each changes a register that legal lane and timeline
  inputs never expose (a held word toggles for exactly one cycle; `plan_u`
  is taken at the next tick either way), so no test was written for them.
- The unit testbench of `ulta_farrow` (`make unit`) tests release 1.0's
  pipeline, whose enable acts at once; release 2.0's Farrow is tested by the
  partition bench only.
- Top parasitics: the eight serial lane nets carry no wire, since each port
  lies on its PHY pin at the die edge, and sign-off's parasitics check
  counts them as unannotated. This stands as a limit of the command (a
  `tool:` row), tried again with signoff 1.6d in R1, R2, R3, R5, R6, R7,
  R8, R10, R11, R12, R13 and R14 and once more on R3's databases after R3, with the same result; `make
  phy-keepout` checks instead that each port overlaps its PHY pin. It was
  the only reason release 1.1's top was not signed off; release 1.2's top
  is open on one more `tool:` row, `cells_added` (section Release 1.2).
- Spare cells: the channels between partitions hold about 1,070 top-level
  cells but, as the specification requires, no spare group, so a point there
  lies up to 850.8 um from a group. A fix of 10 flip-flops at the west end
  of the north corridor finds its fifth group with flip-flops 824.2 um away,
  since few clock leaves there have room; 15 of the top's 55 groups and 3 of
  the partition's 24 hold no flip-flop for that reason. No fix has yet been
  made on the spares.
- Global routing of release 1.0 left about 20 overflows in the routing row
  that straddles the PHY's north edge, where the PHY's obstruction halves
  the capacity that its parallel pins leave through. Five attempts (listed
  in run record T5) did not remove them; detailed routing ends clean in
  every run, the ECO's included.
- The top's mutant survivors are the same five as in release 1.0 (numbered
  3, 7, 24, 27 and control 98 in R2; the draw moved R1's survivor 2 to
  number 3) and change no output that the specification fixes; run record
  T5 gives each verdict. Release 1.2's draw holds the same four and control
  98, and its mutant 25 (`sts_lock` without reset) fell to the scan-mode
  reset test of run `lock_lost` (R5).
  None of the drawn mutants fell in the REVISION logic, so `make
  eco-revision-faults` (run in CI) makes four faults there (value bits,
  field position, decode), and the release 1.1 bench fails on each.
- The strict antenna reading finds two gates at 201.3 in the north corridor,
  within the 220 that may stand; T4's two PHY-band gates (405 and 570) were
  not traced by name, since T4's database was not kept.
- Two revisions of the standard-cell Liberty are installed: the flow
  platform's 0.1.3, which the flow, sign-off and every hand-off view use,
  and the kit's own 0.1.4, which is slower. With 0.1.4, flat timing of
  release 1.1 closed (setup +0.061 ns, hold +0.020 ns, run R2), but release
  1.2's new read path of `STATUS` bit 1 misses setup at the slow corner by
  0.079 ns (+0.022 ns with 0.1.3, as sign-off reads it); every other path
  closes (`runs/r3_flat_timing.rst`). No stage implements or signs off
  against 0.1.4, and `make flat-report`, which uses 0.1.4 unless told
  otherwise, fails on release 1.2 for this path. Mending it needs another
  metal ECO and a new release of the top; none has been made.
- Release 1.0's partition Liberty view is 0.058 ns optimistic on the status
  outputs at the slow corner, because it was written from the flow's
  extraction; release 1.1's views are written from sign-off's extraction
  and agree with flat timing. Release 1.0's hand-off stays as it was built.
- Sign-off's `cells_added` figure reads 2 for release 1.2's top. It counts
  two cells that release 1.1 had already placed. The item stands as a
  `tool:` row in `signoff/pending` (section Release 1.2).
- Release 1.2's new read path of `STATUS` bit 1 leaves the top +0.022 ns of
  setup at the slow corner, against +0.298 ns in release 1.1, since its
  Metal2 and Metal3 wire runs about 370 um to the read data register.
- Sign-off times the top's shift mode with the partition's functional
  Liberty, as `[[macro]]` takes one view a corner; the hand-off's shift views
  and flat timing cover the partition's reset tree in shift mode.
- Release 1.2's routing session reports five overlaps, each between a net
  and its own branch, which the merge joins; DRC and LVS pass on the merged
  layout. Groups g05 and g10 have no spare flip-flop left.
- Sign-off gives each mutant's proof 20 s of processor time, so a
  verdict can change between runs of the same inputs: the partition's
  control mutant 102 was proved equivalent in R3 (15.0 s) and undecided in
  R4, which gave 19 of 20 against R3's 20 of 20 (bar 14;
  `runs/r4_rebuild.rst`).
- `make flat-report` ran on R3's databases after R3, with both Liberty
  revisions and, since commit 51a6f33, at the typical corner too
  (`runs/r3_flat_timing.rst`).
- The route stage's hash of release 1.0's top held the checkout's path, so a
  moved checkout reran detailed routing; release 1.1 fixed that rule in
  `flow/ulta_top/top.mk`, which changes no output (R2 rebuilt R1's
  databases byte for byte).
- After R2, `make signoff-1.0` found two faults in the project checks'
  recipes on release 1.0's layout, both fixed in the Makefile after the
  release commit: the scan check's new spare case needs spare cells, and
  now runs only for release 1.1 (`SCAN_SPARE_CASE`, with a line saying it
  did not run), and the strict antenna check joined the workspace path to
  an absolute layout path. Neither changes what `make signoff` runs for
  release 1.1.
- The locked `cells` limits are planned sizes with a 1.5 times allowance,
  which puts the bound at about twice each estimate. Measured sizes are
  given in the table above.

## RTL freeze

RTL freeze is declared at commit 312c825 (specification, section 1.3). Its
last change, made for run T2's crossing miss, registers the AXI request
address in `clk_core` before the register file decodes it. Later RTL changes
need a reason from a report, a review or a failing test. Two have been made.
Run T4's electrical report put three capture SRAM inputs over their slew
limit, so each capture SRAM has its own address and write-enable
flip-flops (commit e6474d7), with a fifth top scan chain for the 19 added
flip-flops. Release 1.1 adds the REVISION register, as patches in
`eco/release_1_1/` to a copy of the frozen RTL, reference model and top
testbench, so that software can tell releases apart. Coverage is 100% of
lines and 98.5% of branches in the partition and 99.7% of lines and 98.6%
of branches at the top (run R2).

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
testbenches, then release 2.0's bench, coverage and mutants at both levels,
its four-state check, its `LOCK_LOST` and `REVISION` faults, and its early
checks: the partition's flow through placement with `signoff --early` on
it, and `signoff --early` on the top synthesized with the partition as a
black box, and the floorplan and scan check of the placed partition with
its damaged copy. The same function checks of releases 1.0, 1.1 and 1.2
run in `make function-1x`, outside CI and `make signoff`.
Other targets:

| Target | Does |
|---|---|
| `make site-place`, `site-route`, `site-gds`, `site-views` | release 1.0's partition through placement, routing, GDS, abstract LEF and one Liberty per corner |
| `make top-synth` ... `top-route`, `top-gds` | release 1.0's top through each stage on the partition's views |
| `make top-eco`, `top-eco-gds` | repair of release 1.0's routed top in two rounds (flow variants `eco` and `eco2`), each reading sign-off's extraction of the layout before it |
| `make eco-sources` | release 1.1's RTL, reference model and top testbench: the patches of `eco/release_1_1/` applied to a copy in `build/release_1_1/` |
| `make eco-site-gds`, `eco-site-views` | release 1.1's partition: spare groups on release 1.0's routed partition, GDS, Liberty per corner from sign-off's extraction, abstract LEF with pin antenna figures |
| `make eco-top-synth`, `eco-top-gds` | release 1.1's top: synthesis of its RTL (for equivalence), then the REVISION patch and spare groups on release 1.0's routed top, and GDS |
| `make rel12-sources`, `rel12-bench`, `rel12-coverage`, `rel12-mutants`, `rel12-xcheck`, `rel12-faults` | release 1.2's patched sources, its bench, coverage, mutants, four-state check and ten LOCK_LOST faults, each of which the bench must fail |
| `make rel12-top-synth`, `rel12-top-gds`, `rel12-new-cells` | release 1.2's RTL synthesized for equivalence, the metal ECO on release 1.1's top and GDS, and the database comparison of cells |
| `make signoff` | release 2.0 at both levels from the sources, the top's two repair rounds, `signoff --record` at each level, the project checks, `rel20-flat-report`, `rel20-floorplan`, `clock-spread` and `rel20-spare-reach` |
| `make rel20-site-place` ... `rel20-site-views`, `rel20-top-synth` ... `rel20-top-eco-gds` | release 2.0's stages at each level (`flow/release_2_0/`) |
| `make rel20-bench`, `rel20-coverage`, `rel20-mutants`, `rel20-xcheck`, `rel20-faults`, `rel20-early` | release 2.0's function checks and early checks (CI) |
| `make rel20-revision-faults`, `rel20-function-faults` | release 2.0's REVISION faults in copies of its register file, and its function faults in copies of the RTL file that each one's folder names, on each of which the release 2.0 bench must fail; `rel20-faults` runs these and eight LOCK_LOST faults (CI) |
| `make clock-spread` | flat `clk_core` arrival over all flip-flops of both levels at the slow corner, against 0.35 ns, and the PHY clock pin against its port flip-flops; a partition whose register tree starts at a delay cell must fail |
| `make rel20-spare-reach` | spare groups of both levels: fewest flip-flops, nearest group and the reach of a fix of 50 gates and 10 flip-flops; a fix of 200 flip-flops must fail |
| `make measure` | cells by kind and sign-off's power by group and unit of one release's layouts (release 1.2's by default; release 2.0's by the `MEASURE_*` variables, `runs/r8_release.rst`); an unplaced database and a cut instance list must fail |
| `make rel20-floorplan-site`, `rel20-floorplan`, `floorplan-top-case` | the floorplan and scan check (`scripts/check_floorplan.tcl`) on release 2.0's placed partition alone (CI), on both routed levels (`make signoff`), and on the damaged top; each with a damaged case that must fail |
| `make function-1x` | bench, coverage, mutants, four-state checks, faults and early placement of releases 1.0, 1.1 and 1.2 (run at commit 3f401c8 and before; not in CI) |
| `make signoff-1.2` | releases 1.0 and 1.1 from the sources, release 1.2's metal ECO, `signoff --record` on release 1.1's partition and release 1.2's top, and the project checks on release 1.2 |
| `make signoff-1.1` | release 1.1 alone, signed off with its own configurations |
| `make signoff-1.0` | release 1.0 alone, signed off with its own configurations |
| `make unit`, `unit-case` | the unit testbenches, and one of them on a damaged copy, which must fail |
| `make phy-views`, `check-phy-views` | PHY LEF and Liberty from their generator, and their check |
| `make xcheck`, `eco-xcheck` | four-state reset check of the top in Icarus, release 1.0 and 1.1 |
| `make project-checks` | flat timing, VDDA, PHY keep-out, scan shift, the strict antenna reading and the wide-line spacing on release 1.2's routed top (`TOP_FINAL` and `SITE_FINAL` name others), each also on a damaged case that must fail |
| `make wide-space` | the kit's wide-line spacing rules of Metal1 to Metal5 (M1.e, M1.f, Mn.e, Mn.f) with shielding off on both levels' GDS; a generated layout with a via stack pad 0.23 um from a Metal5 stripe must fail on M5.e |
| `make bench`, `coverage`, `site-mutants`, `top-mutants` | testbenches, coverage and mutants under `signoff`, release 1.0 |
| `make eco-bench`, `eco-coverage`, `eco-mutants` | the same for the top of release 1.1 |
| `make eco-revision-faults` | four REVISION faults in copies of release 1.1's register file, on each of which the release 1.1 bench must fail |
| `make handoff`, `handoff-check` | GDS, abstract LEF, Liberty per corner and mode, netlist, SPEF per corner and SDC per mode of release 2.0 at both levels (older releases by the variables of the integration notes, section 1.1), with the PHY's views and the partition budgets, into `build/handoff/`; then every view read back and both levels' Liberty held to their flat port timing at slow, typical and fast in functional and shift mode |
| `make rel20-flat-report` | `make flat-report` on release 2.0's layouts and sign-off folders, with the kit's Liberty 0.1.4 and then the flow's 0.1.3; both must pass |
| `make flat-report` | flat timing of both levels at slow, typical and fast, each corner and mode in a session of its own, with sign-off's parasitics; `FLAT_CELL_LIB_DIR` picks the standard-cell Liberty (default: the kit's revision 0.1.4); all six sessions run, and the target fails after them if one failed |

To rebuild release 2.0 from committed files alone, from a clean checkout
with an empty `build/` (as run C13 did at 30d06a6, with `NUM_CORES=8`,
in 150 minutes; the thread count is pinned, and another count may give
another layout):

    make signoff NUM_CORES=8  # release 2.0 at both levels, sign-off of each, project checks, flat report, floorplan check, clock spread, spare reach
    make handoff              # hand-off views of both modes and their check
    signoff run signoff/ulta_site_2_0.toml --release --out build/signoff/release_site_2_0
    signoff run signoff/ulta_top_2_0.toml --release --out build/signoff/release_top_2_0

To rebuild release 1.2, at commit 3f401c8 (times of run R3; runs R6 and
R8's companion rebuild took 116 and 115 minutes, and run R11 at 3f401c8,
beside release 2.0's runs, 216 minutes):

    make signoff-1.2  # releases 1.0 and 1.1, the metal ECO, sign-off of each level, project checks (92 min)
    make handoff HANDOFF_SITE_RESULTS=build/ulta_site/results/ihp-sg13g2/ulta_site/release_1_1 \
      HANDOFF_SITE_VIEWS=build/ulta_site/views_1_1 HANDOFF_SITE_CONFIG=signoff/ulta_site_eco.toml \
      HANDOFF_TOP_VARIANT=release_1_2 HANDOFF_TOP_CONFIG=signoff/ulta_top_1_2.toml \
      HANDOFF_BUILD="phy-views site-gds site-views top-eco-gds eco-site-gds eco-site-views eco-top-gds rel12-top-gds" \
      HANDOFF_SITE_ORFS='$(SITE_ORFS)' HANDOFF_TOP_ORFS='$(TOP_ORFS)'
    signoff run signoff/ulta_site_eco.toml --release --out build/signoff/ulta_site_release
    signoff run signoff/ulta_top_1_2.toml --release --out build/signoff/ulta_top_release

Release 1.1 alone is signed off by `make signoff-1.1` and release 1.0 by
`make signoff-1.0` on the same build; `make handoff` takes release 1.2's
settings with `HANDOFF_TOP_VARIANT=release_1_1 HANDOFF_TOP_CONFIG=signoff/ulta_top_eco.toml`
and `eco-top-gds` last in `HANDOFF_BUILD` for release 1.1's top.

Release 1.0 is rebuilt by the first stages of `make signoff-1.2`, which
give its databases byte for byte as in R1 (the partition's `base` and the
top's `eco2` flow variants, with the partition's views in
`build/ulta_site/views/`), or alone with `make signoff-1.0`, whose
configurations are `signoff/ulta_site.toml` and `signoff/ulta_top.toml`.
Release 1.0's stages read only the frozen `rtl/`, `model/`, `tb/` and flow
scripts; release 1.1's RTL exists only as the patched copy, so nothing of
release 1.1 reaches release 1.0's hashes. The lock check applies only where
sign-off finds the locked limits of the specification; elsewhere it reports
that it does not apply.

Each stage reruns when the content of its inputs changes. Build outputs go to
`build/`. `tests/unit/` holds the unit testbenches written with each unit;
`make unit` runs all seven (Icarus with the kit's cell and SRAM models, the
reference model's own bench in Verilator).

## Documents

The specification is `doc/specification.rst` (spare cells in section
8.4), the ports and registers `doc/interface.rst` (REVISION in section 5.5), the plan review `doc/design_review.rst`, the partition
budgets `doc/partition_budgets.rst` and the notes for chip integration
`doc/integration.rst`.
