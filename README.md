# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Routed top level](doc/images/bayfield_txu.png)

## Status: release 1.3, reset assertion timed and open

**Release 1.3** is revisions A and B at commit 89b31c8, laid out at
commit d1a82c1 (runs/release_1_3.rst). Both resets act from the first
edge of their clock at which they are low: each synchronizer and the
partition's reset flip-flop clear asynchronously and release through their
flip-flops. The SRAM macros, whose views are typical only, are timed at SS
and FF with a bound taken from the kit's own cells (specification, section
9.3). ECO 1 and ECO 2 were applied again to the routed partition.

Release 1.3 was signed off with the assertion of both resets untimed: the
timer carries no path through a register's clear unless its preset and
clear arcs are enabled, and the constraints did not enable them. Since
commit 1ac19b6 the constraints of both sign-off modes enable them at both
levels, and `make flat-timing` and `make reset-timing` report the
assertion as a class of its own. On the release 1.3 layouts, which
main's flow still rebuilds, the assertion of `rst_n` misses its budget at
every corner in `func`. With `--release` at 1ac19b6, both partitions and
revision A's top end `SIGNOFF FAIL`, failing only on that slack, on what
follows from it in the levels and record checks, and on the record of
the two new exceptions; revision B's top run had not ended when this was
written (runs/reset_assertion.rst, section 5):

| Level | Revision A | Revision B |
|---|---|---|
| `txu_front` (partition) | SIGNOFF FAIL: slack, record (25 passed) | SIGNOFF FAIL: slack, record (26 passed) |
| `bayfield_txu` (top) | SIGNOFF FAIL: slack, levels, record (27 passed) | not ended; its slack check failed as revision A's (runs/reset_assertion.rst, section 5) |

The assertion of `axi_rst_n` meets: +68.5 ps setup at SS and +72.3 ps hold
at FF in flat timing of both levels. Layout runs that timed the assertion
in the flow, or passed it past the clears through a gate, did not close it
(sections 3 and 4 of the record). The last configurations signed off are
release 1.3's, at 89b31c8, with the assertion untimed.

Every slack, power and drop figure of the top rests on the SRAM macros'
typical views with the bound of the specification, section 9.3, and is
an estimate (marked *est.* below). The partition has no SRAM, and its
figures are not estimates.

Still open, each in [signoff/pending](signoff/pending) or the records:

- The assertion of `rst_n`: -651.5 ps at SS, -361.6 ps at TT and
  -197.1 ps at FF in the partition (revision B -657.7 / -366.3 / -200.3),
  -606.3 / -280.0 / -99.5 ps at the top (*est.*), and -1,023.0 ps in flat timing of both levels; hold
  meets (+144.7 ps at FF in the partition, +101.1 ps flat). It passes the
  top synchronizer's clear and the partition's reset flip-flop's in series,
  and then both reset trees. The record check fails on the same slack.
- The partition's hold buffers, 2,750 against 2,053: the global-route
  stage's repair added 890 for 8 endpoints.
- The SRAM clock arrival: 15 of 20 macros within 10 ps of release 1.1 at
  SS, five data banks 10.3 to 29.8 ps late.
- Global-route overflow: 3 edges in the partition and 52 at the top, with
  detailed routing clean.
- ECO 1 alone: the locked testbench knows revisions A and B only, so its
  directed run and the coverage, mutant and gate-level runs stand open;
  its partition and top were not signed off at 89b31c8 or 1ac19b6.
- Mutant survivors of the locked testbench: 18 (the AXI synchronizer's
  second flop without its asynchronous clear), caught by `make
  reset-async`; 104, caught by `make gating-bad`; 17 and 22, proved equal
  by `tests/formal/mutants.sh`; in the partition 91 (the level-of-detail
  unit's busy flag without its pipeline stages), caught by `make
  commit-order-bad`.

The figures below name the commit and the run that made them; the runs
are recorded in [runs/](runs/README.rst). Release 1.2's status and figures
are in runs/release_1_2.rst.

## Targets and results

Sign-off figures come from the release 1.3 sign-off runs at 89b31c8, in
which the assertion of the resets was untimed; own checks on the layouts
come from the run on d1a82c1, on the same layouts, unless the row names
another run. The reset assertion row comes from the sign-off runs at
1ac19b6 on the same layouts, whose other figures equal release 1.3's. *est.* marks a figure that rests on
the typical-only SRAM views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 (revision B 1.895) | testbench `workload`, release 1.3 sign-off, 89b31c8 |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Hit latency, issue to filter port | 6 cycles | 6 in every timed beat, 36 runs on each revision (RTL, synthesized and final netlists) | `make hit-latency` (d1a82c1 run), `make hit-latency-rev-b` (89b31c8, on the same layouts) |
| Core clock 1.0 GHz, setup, partition | WNS at least 0 | register paths +26.7 / +252.4 / +293.1 ps at SS / TT / FF (revision B +26.6 / +252.4 / +293.2) | partition sign-off `slack`, 89b31c8 |
| Core clock 1.0 GHz, setup, top | WNS at least 0 | register paths +43.6 / +147.5 / +199.2 ps at SS / TT / FF, revision A (revision B +43.6 / +147.5 / +199.2), *est.* | top sign-off `slack`, 89b31c8 |
| SRAM paths, flat timing | at least 0 | reads +51.5 ps setup at SS and +118.0 ps hold at FF; inputs +82.5 and +20.2 ps, both revisions, *est.* | `make flat-timing` on the sign-off runs of each revision, 89b31c8 |
| Hold, partition and top | at least 0 | +6.1 ps partition (both revisions) and +8.0 ps top at FF (worst corner), top *est.*; flat timing +6.2 ps (revision B +6.1 ps) | same runs, `make flat-timing` |
| Reset assertion through the clears, both resets, both modes | setup at SS and hold at FF at least 0, within the budgets of specification, section 9.1 | `rst_n` (open): setup -651.5 ps in the partition (revision B -657.7), -606.3 ps at the top, *est.*, -1,023.0 ps flat; hold +144.7 ps in the partition (B +145.8), +101.1 ps flat. `axi_rst_n`: +68.5 ps setup, +72.3 ps hold, flat | partition and top sign-off `slack`, `make reset-timing`, `make flat-timing`, 1ac19b6 |
| Select loop margin for ECO 2 | 100 ps | +126.2 ps; revision B after ECO 2 +124.5 ps | `make select-loop` on each partition sign-off run, 89b31c8 |
| Static IR drop, partition | 0.5% | 0.074% at 12.97 mW (revision B 0.075% at 13.13 mW) | partition sign-off `ir`, 89b31c8 |
| Static IR drop, top | 2.5% | 1.23% worst net (VDD; VSS 1.14%) at 132.0 mW, revision A (revision B 1.23% at 132.5 mW), *est.* | top sign-off `ir`, 89b31c8 |
| Top power on the workload, TT | at most 150 mW, both revisions | 132.0 mW revision A (revision B 132.5 mW), *est.* | top sign-off `power`, 89b31c8; groups by `make power-groups` |
| Data macros' own Liberty power | at most half of release 1.1's 45.36 mW | 12.63 mW (27.8%), revision B 12.72 mW (28.0%), *est.* | `make power-groups` on each top sign-off run, 89b31c8 |
| SRAM gate enables timed, both modes | clock-gating setup at SS and hold at FF at least 0, no exception | `func`: data +116.4 / +173.3 ps, tag +394.6 / +108.4 ps; `shift`: enables held low, no path | `make gate-timing`, d1a82c1 run |
| SRAM clock arrival against release 1.1 | within 10 ps at SS | 15 of 20 (open), -5.5 to +29.8 ps at SS | `make clock-report`, d1a82c1 run |
| Die area | at most 75,581 um2 | 75,580 um2 (386.64 x 195.48 um) | top sign-off `placement`, 89b31c8 |
| DRC and LVS, both levels | clean | pass at both levels, 0 violations (top: the deck on 156 of 780 windows, as the command samples them; no LVS deck for asap7, the metal traced to the cells' pins) | release 1.3 sign-off, 89b31c8 |
| Gate-level simulation, both levels | every run | every run on both levels and both revisions | sign-off `gatesim`, 89b31c8 |
| SLVT share | at most 32% | 2.8% partition (revision B 3.1%), 9.6% top (routed) | `scripts/vt_share.py`, d1a82c1 run |
| Starting utilization | 44% | 44.0% | `scripts/check_floorplan.py` (14 of 14), d1a82c1 run |
| Scan chains balanced within a clock | 10% | 0.0% (2,037 to 2,038 flip-flops on the 15 `clk` chains, revision A) | `make scan-top`, d1a82c1 run |
| Scan flush, all 16 chains | every chain | 16 of 16 at the top and 8 of 8 in the partition, both revisions | `make scan-top`, `make scan-front`, d1a82c1 run |
| Global routing without overflow | none | 3 edges partition, 52 top (open) | flow `5_1_grt`, d1a82c1 run |
| Coverage, lines and branches | 90% | 100% and 100% partition, 99.7% and 98.5% top | sign-off `coverage`, 89b31c8 |
| Mutants caught | 26 of 30, 14 of 20 | partition all 30 and 19 of 20 (survivor 91; revision B 20 of 20); top 27 of 30 and 19 of 20; survivors 17 and 22 proved equal to the RTL, 18 caught by `make reset-async`, 104 by `make gating-bad`, 91 by `make commit-order-bad` | sign-off `mutants`, 89b31c8; `tests/formal/mutants.sh`, 37 proofs passed on e7e6589 |
| Synthesized cells per level | at most 99,000, 1.5 times the `cells` setting of 66,000, as sign-off's `size` check compares | 48,047 partition, 70,831 top | sign-off `size`, 89b31c8 |
| ECO size | at most 1.5% of instances each | ECO 1 0.20%, ECO 2 0.32% | `scripts/eco_count.py`, d1a82c1 run |
| Hold buffers, at most release 1.1's plus 10% | 2,053 partition, 7,103 top | 2,750 (open) and 4,899 | `make hold-buffers`, d1a82c1 run |

## Building

The project needs the sign-off command `signoff`, which judges every level,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD for pictures, Verilator,
rumur for the protocol models and Python 3. The ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME` (default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | the checks run at every landing (the test command) |
| `make place-front`, `make final-front`, `make abstract-front` | the partition through placement, to GDS, and its views |
| `make place-top`, `make final-top` | the top through placement and to GDS |
| `make equiv-front`, `make scan-front`, `make scan-top`, `make reset-x`, `make reset-x-netlist`, `make flat-timing`, `make hit-latency`, `make select-loop` | the project's own checks |
| `make reset-timing`, `make reset-timing-bad` | the assertion of `rst_n` through the clears on the partition's sign-off run, setup and hold in both modes at SS and FF, and its failure on constraints without the timer's clear arcs (`make flat-timing` reports the same class across both levels, and `make flat-timing-bad` holds the same bad case) |
| `make commit-order`, `make commit-order-bad` | a descriptor size write while quads are in the partition's level-of-detail pipeline, against a drained copy, and its failure on a copy of the RTL whose busy flag leaves out the pipeline stages |
| `make views`, `make views-bad` | the block's hand-off views with their manifest and read-back, and the read-back's damaged-copy cases |
| `make signoff`, `make signoff RELEASE=1` | both revisions and ECO 1 alone from a clean checkout to GDS, the sign-off command on each of the six configurations (the four of the release with its release bars) and the own checks of both revisions (outside CI; 322 minutes from an empty `build/` in the release 1.2 run, on 15 cores; 191 in release 1.1) |
| `make images` | layout, placement and congestion pictures in `doc/images/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI) |
| `make rev-b`, `make rev-a1` | revision B (or A with ECO 1 alone) in `build/rev_b/rtl`, from `rtl/` and the patches in `eco/` |
| `make synth-front-rev-b`, `make synth-front-rev-a1` | the partition of that revision, synthesized in `build/rev_b/` (or `build/rev_a1/`) |
| `make eco1-front`, `make eco2-front` | ECO 1 on revision A's routed partition, and ECO 2 on that result (revision B), in `build/txu_front_eco1/` and `build/txu_front_rev_b/` |
| `make equiv-eco1-front`, `make equiv-eco2-front` | each ECO's routed netlist against its patched RTL |
| `make abstract-front-rev-b`, `make final-top-rev-b` | revision B's partition views, and revision B's top (revision A's routed top with revision B's partition) in `build/bayfield_txu_rev_b/` |
| `make hit-latency-rev-b` | the hit-latency check on revision B's RTL and netlists |
| `make abstract-front-rev-a1`, `make final-top-rev-a1` | the partition views with ECO 1 alone, and revision A's routed top with that partition in `build/bayfield_txu_rev_a1/` |
| `make hold-buffers`, `make clock-report` | hold buffers of both routed levels by the endpoint they serve, and the clock trees' insertion and skew by corner |
| `make gating`, `make gating-bad` | the directed SRAM gating bench (plan review rows R15 and R16) on the RTL, and its run on damaged copies of the RTL |
| `make gate-assert`, `make gate-assert-bad` | the wrappers' gate assertion in an RTL run, and its failure with a gate enable forced low on a copy of the RTL |
| `make sram-gates`, `make sram-gates-bad` | each macro clock pin of the routed top driven by a clock gate of its own, fed from the clock tree, with a logic enable and its test enable tied low, and the check's failure on a copy of the layout with a bypassed gate |
| `make delay-eco-trial` | the SRAM delay step run again on a copy of the routed top, with the arrivals and slack at FF before and after (a trial, outside the release flow) |
| `make gate-timing` | the gate enables' clock-gating setup and hold in both modes at SS and FF on the routed top |
| `make power-groups` | the top's sign-off power split into SRAM, clock, register, logic and partition groups, with each macro's access rate |
| `tests/formal/mutants.sh` | the formal proofs of the top's two surviving mutants (outside CI, about 7 minutes) |
| `make views REVISION=b` | revision B's hand-off views |

`build/` holds every result and is not committed.

## Documents

- [Design specification](doc/specification.rst)
- [Interface specification](doc/interface.rst)
- [Plan review](doc/design_review.rst)
- [Integration notes](doc/handoff.rst)
- [Runs](runs/README.rst)
