# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Routed top level](doc/images/bayfield_txu.png)

## Status: release 1.3

**Release 1.3** (not yet signed off) is revisions A and B from commit d1a82c1, laid out
anew with two corrections to release 1.2. Both resets now act from the
first edge of their clock at which they are low: each synchronizer and
the partition's reset flip-flop clear asynchronously and release through
their flip-flops as before. The SRAM macros, whose views are typical
only, are timed at SS and FF with a bound taken from the kit's own cells
(a read of 353 ps at SS against 240 ps before; specification, section
9.3). ECO 1 and ECO 2 were applied again to the new routed partition.
Its release run (runs/release_1_3.rst) laid out both revisions and passed every own check that ended, but it did not sign off: the partitions failed only the `record` check on a 2.1% shorter wire length, which has since been recorded, and the two tops run side by side ran out of memory. No configuration of release 1.3 has `SIGNOFF PASS` yet, and the next step is a release run of one commit with the tops one at a time. Release 1.2 is commit baa733e (runs/release_1_2.rst),
which still builds it.

| Level | Revision A | Revision B | Revision A with ECO 1 alone |
|---|---|---|---|
| `txu_front` (partition) | all passed but `record` (26) | all passed but `record` (27) | `record` failed, 4 open as in 1.2 |
| `bayfield_txu` (top) | killed for memory; partial run passed equiv, slack, electrical, power, drop | stopped; 21 checks passed, none failed | not run |

Every slack, power and drop figure of the top rests on the SRAM macros'
typical views with the bound of the specification, section 9.3, and is
an estimate (marked *est.* below). The partition has no SRAM, and its
figures are not estimates.

Release 1.2 against 1.3, from their release runs:

| Figure (run on d1a82c1) | 1.2, A | 1.3, A | 1.3, B |
|---|---|---|---|
| Partition setup, SS / TT / FF, ps | +33.1 / +211.5 / +264.2 | +26.7 / +252.4 / +293.1 | +26.6 / +252.4 / +293.2 |
| Partition hold, SS / TT / FF, ps | +24.5 / +12.9 / +7.0 | +18.2 / +13.0 / +6.1 | +18.2 / +13.5 / +6.1 |
| Top setup, SS / TT / FF, ps, *est.* | +62.0 / +168.5 / +220.2 | +43.6 / +147.5 / +199.2 | +43.6 / +147.5 / +199.2 |
| Top hold, SS / TT / FF, ps, *est.* | +18.2 / +14.0 / +5.7 | +18.2 / +13.3 / +8.0 | +18.2 / +13.3 / +8.0 |
| SRAM reads / inputs, setup at SS, ps, *est.* | . | +51.8 / +74.0 (flow parasitics) | . |
| Static drop, top, worst net, *est.* | 1.15% | 1.23% | 1.23% |
| Hold buffers, partition / top (limits 2,053 / 7,103) | 1,866 / 4,553 | 2,750 / 4,899 | . |
| ECO 1 / ECO 2 share of instances | 0.26% / 0.40% | 0.20% / 0.32% | . |
| SRAM clocks within 10 ps of 1.1 at SS | 6 of 20 | 15 of 20 | same |

Still open, each in [signoff/pending](signoff/pending) or the records:

- A release run of one commit: no configuration of 1.3 is signed off
  (runs/release_1_3.rst, sections 1 and 5).
- The partition's hold buffers, 2,750 against 2,053: the global-route
  stage's repair added 890 for 8 endpoints.
- The SRAM clock arrival: 15 of 20 macros within 10 ps of release 1.1 at
  SS, five data banks 10.3 to 29.8 ps late.
- Global-route overflow: 3 edges in the partition and 52 at the top, with
  detailed routing clean.
- ECO 1 alone: the locked testbench knows revisions A and B only, so its
  directed run and the coverage, mutant and gate-level runs stand open.
- Mutant survivors of the locked testbench: 18 (the AXI synchronizer's
  second flop without its asynchronous clear), caught by `make
  reset-async`; 104, caught by `make gating-bad`; 17 and 22, proved equal
  by `tests/formal/mutants.sh`.

The figures below name the commit and the run that made them; the runs
are recorded in [runs/](runs/README.rst). Release 1.2's status and figures
are in runs/release_1_2.rst.

## Targets and results

The table below still gives release 1.2's signed-off figures, from the
release run on commit baa733e (runs/release_1_2.rst), unless the row
names another run. Release 1.3's figures so far are in the status table
above; the top's slack, power and drop rest on typical-only SRAM views
and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 (revision B 1.895) | testbench `workload`, release 1.2 runs, baa733e |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Hit latency, issue to filter port | 6 cycles | 6 in every timed beat, 36 runs on each revision (RTL, synthesized and final netlists) | `make hit-latency`, `make hit-latency-rev-b`, release 1.2 run, baa733e |
| Core clock 1.0 GHz, setup, partition | WNS at least 0 | +33.1 / +211.5 / +264.2 ps at SS / TT / FF (revision B +33.2 / +211.6 / +263.4) | partition release 1.2 runs, baa733e |
| Core clock 1.0 GHz, setup, top | WNS at least 0 | +62.0 / +168.5 / +220.2 ps at SS / TT / FF (revision A, A with ECO 1, and revision B) | top release 1.2 runs, baa733e |
| Hold, partition and top | at least 0 | +7.0 ps partition and +5.7 ps top at FF (worst corner), both revisions; flat timing +5.7 ps in both revisions | same runs, `make flat-timing` |
| Select loop margin for ECO 2 | 100 ps | +127.0 ps; revision B after ECO 2 +79.2 ps | `make select-loop` on each release 1.2 partition run, baa733e |
| Static IR drop, partition | 0.5% | 0.082% at 12.96 mW (revision B 13.15 mW) | partition release 1.2 runs `ir`, baa733e |
| Static IR drop, top | 2.5% | 1.15% worst net (VSS; VDD 1.07%) at 131.9 mW, revision A; 1.15% at 132.4 mW, revision B | top release 1.2 runs `ir`, baa733e |
| Top power on the workload, TT | at most 150 mW, both revisions | 131.9 mW revision A; 132.4 mW revision B | top sign-off `power`, baa733e; groups by `make power-groups` (runs/power_1_2.rst) |
| Data macros' own Liberty power | at most half of release 1.1's 45.36 mW | 12.63 mW (27.8%), revision B 12.72 mW (28.0%) | `make power-groups` on the release 1.2 top runs, baa733e |
| SRAM gate enables timed, both modes | clock-gating setup at SS and hold at FF at least 0, no exception | `func`: data +122.4 / +173.8 ps, tag +229.3 / +114.6 ps; `shift`: enables held low, no path | `make gate-timing`, release 1.2 run, baa733e |
| SRAM clock arrival against release 1.1 | within 10 ps at SS | release layout: 6 of 20 (open), -32.1 to +8.1 ps at SS, -21.6 to +11.2 ps at FF; with the route stage's delay step (4598ae7): 20 of 20, -5.3 to +8.1 ps at SS, -12.1 to +8.7 ps at FF, not yet in a release run | `make clock-report`, release 1.2 run, baa733e; `make clock-report` on the stage's layout, 4598ae7 (runs/power_1_2.rst, section 8) |
| Die area | at most 75,581 um2 | 75,580 um2 (386.64 x 195.48 um) | top sign-off `placement`, baa733e |
| DRC and LVS, both levels | clean | pass at both levels, 0 violations (top: the deck on 156 of 780 windows, as the command samples them; no LVS deck for asap7, the metal traced to the cells' pins) | release 1.2 runs, baa733e |
| Gate-level simulation, both levels | every run | every run on both levels (revision A; partition of revision B) | release 1.2 runs `gatesim`, baa733e |
| SLVT share | at most 32% | 3.6% partition (revision B 4.1%), 3.2% top (routed) | `scripts/vt_share.py`, release 1.2 run, baa733e |
| Starting utilization | 44% | 44.0% | `flow/outline.py` and `scripts/check_floorplan.py`, baa733e |
| Scan chains balanced within a clock | 10% | 0.0% (2,037 to 2,038 flip-flops on the 15 `clk` chains) | `scripts/check_floorplan.py`, baa733e |
| Scan flush, all 16 chains | every chain | 16 of 16 at the top and 8 of 8 in the partition, both revisions | `make scan-top`, `make scan-front`, release 1.2 run, baa733e |
| Global routing without overflow | none | 16 edges partition, 19 top (open; 60 in release 1.1) | flow `5_1_grt`, baa733e |
| Coverage, lines and branches | 90% | 100% and 100% partition, 99.7% and 98.5% top | sign-off `coverage`, release 1.2 runs, baa733e |
| Mutants caught | 26 of 30, 14 of 20 | all drawn partition, 28 of 30 and 19 of 20 top (one more proved equivalent by the command); survivors 17 and 22 proved equal to the RTL, and 104 caught by the gating bench | sign-off `mutants`, baa733e; `make gating-bad`; `tests/formal/mutants.sh`, 37 proofs passed on e7e6589 (7.5 minutes) |
| Synthesized cells per level | at most 99,000, 1.5 times the `cells` setting of 66,000, as sign-off's `size` check compares | 48,080 partition, 70,592 top | sign-off `size`, baa733e |
| ECO size | at most 1.5% of instances each | ECO 1 0.26%, ECO 2 0.40% | `scripts/eco_count.py`, release 1.2 run, baa733e |
| Hold buffers, at most release 1.1's plus 10% | 2,053 partition, 7,103 top | 1,866 and 4,553 | `make hold-buffers`, release 1.2 run, baa733e |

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
