# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Routed top level](doc/images/bayfield_txu.png)

## Status: release 1.4, core reset closing its ports ahead of its trees; the tops' sign-off open

**Release 1.4** is revisions A and B at commit 63a49ac, laid out at commit
dbf2115 (runs/core_reset_gates.rst). Both resets assert asynchronously and
release through two-flop synchronizers. Each port that a reset covers
closes from the first edge of its clock at which the reset is low, through
a gate ahead of the reset trees: the AXI synchronizer's output gates the
AXI ready and valid outputs, the core synchronizer's output gates
`filter_valid`, `miss_valid` and `fill_credit`, the partition's `rst_n`
gates `quad_ready`, and the AXI slave refuses accesses from the `rst_n`
port itself. Every register behind the core reset takes it by the third
edge of `clk`. The trial gate past the clears that an earlier layout
tried, `runs/reset_bypass.patch`, is not part of this design and applies
to commit 64287d8 (runs/reset_assertion.rst, section 4). The assertion of
both resets is timed through the clears with the timer's clear arcs
enabled, and meets at every corner in both modes, at both levels and in
flat timing. ECO 1 and ECO 2 were applied again to the routed partition.

Each configuration ran whole with `--release` on the layouts of dbf2115
(runs/core_reset_gates.rst, section 6):

| Level | Revision A | Revision B |
|---|---|---|
| `txu_front` (partition) | SIGNOFF PASS, 27 passed (692dd79) | SIGNOFF PASS, 28 passed (c6729db) |
| `bayfield_txu` (top) | SIGNOFF FAIL, 26 passed (63a49ac): `gatesim`, `power`, `ir` and, through the unmeasured power, `record`, whose simulator builds a memory guard run beside them stopped | no verdict: the kernel stopped the run when memory ran out |

Revision A's top passed every other check, `slack`, `exceptions`,
`crossings`, `levels`, `drc`, `lvs` and `mutants` among them, and every
figure of its record but the power that was not measured. A rerun of those
three checks alone on 63a49ac (`--only gatesim,power,ir`) passed them:
every gate-level run, 132.0 mW and 1.22% drop. The two tops' release runs
are therefore still to be made, revision B's after the record of its new
exceptions. Until then the last tops signed off with `--release` are
release 1.3's, at 89b31c8, whose reset assertion was untimed.

Every slack, power and drop figure of the top rests on the SRAM macros'
typical views with the bound of the specification, section 9.3, and is
an estimate (marked *est.* below). The partition has no SRAM, and its
figures are not estimates.

Still open, each in [signoff/pending](signoff/pending) or the records:

- The partition's hold buffers, 3,228 against 2,053: the global-route
  stage's repair added 878 for a single endpoint.
- The SRAM clock arrival: 6 of 20 macros within 10 ps of release 1.1 at
  SS, ten data banks and the four tag macros 11.0 to 48.0 ps late.
- Global-route overflow: 2 edges in the partition and 23 at the top, with
  detailed routing clean.
- ECO 1 alone: the locked testbench knows revisions A and B only, so its
  directed run and the coverage, mutant and gate-level runs stand open;
  its partition and top were not signed off at 63a49ac.
- Mutant survivors of the locked testbench, each caught or proved by an
  own check (see the targets): 14, 18, 22 and 104 at the top, 91 in the
  partition.
- The AXI slave's path from the `rst_n` port is declared to sign-off's
  crossing check with scheme `other`, which the command lists and does
  not verify. Its assertion is timed, and `make reset-async` asserts that
  the synchronizer holds it at the release.
- Both tops' release runs, to be made again (above).

The figures below name the commit and the run that made them; the runs
are recorded in [runs/](runs/README.rst). Release 1.3's status and figures
are in runs/release_1_3.rst and runs/reset_assertion.rst.

## Targets and results

Sign-off figures come from the release 1.4 sign-off runs (the partitions
at 692dd79 and c6729db, revision A's top at 63a49ac, commits that differ
only in the record file, the tops' crossing list and documents), and own
checks on the layouts of dbf2115 from runs on the same layouts, unless the
row names another run. *est.* marks a figure that rests on the
typical-only SRAM views.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 (revision B 1.895) | testbench `workload`, release 1.4 sign-off runs |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Hit latency, issue to filter port | 6 cycles | 6 in every timed beat, 36 runs on each revision (RTL, synthesized and final netlists) | `make hit-latency`, `make hit-latency-rev-b`, on the layouts of dbf2115 |
| Core clock 1.0 GHz, setup, partition | WNS at least 0 | +23.5 / +244.0 / +288.3 ps at SS / TT / FF (revision B +23.8 / +244.4 / +287.7) | partition sign-off `slack`, 692dd79 and c6729db |
| Core clock 1.0 GHz, setup, top | WNS at least 0 | +23.7 / +151.7 / +215.6 ps at SS / TT / FF, revision A (revision B +23.7 ps at SS from its record run on 2f94d94), *est.* | top sign-off `slack`, 63a49ac |
| SRAM paths, flat timing | at least 0 | reads +51.9 ps setup at SS and +114.9 ps hold at FF; inputs +50.1 and +30.2 ps, both revisions, *est.* | `make flat-timing` on revision A's release runs and on revision B's partition release run with its top's record run (2f94d94, same layout) |
| Hold, partition and top | at least 0 | +7.1 ps partition (both revisions) and +7.3 ps top at FF (worst corner), top *est.*; flat timing +7.1 ps (both revisions) | same runs, `make flat-timing` |
| Reset assertion, both resets, both modes | setup at SS, TT and FF and hold at FF at least 0, against the budgets and ends of specification, section 9 | `rst_n`: partition +327.2 ps at SS by any route (the `quad_ready` gate), +1,144 through the clears; top +48.4 ps (the AXI slave's path from the port), +151.0 through the clears; flat +162.2 through the clears; hold at least +32.5 ps at FF. `axi_rst_n`: +303.3 ps setup, +71.9 ps hold. Revision B within 3 ps of these, every run `reset timing: PASS` | `make reset-timing` on each level's sign-off run, `make flat-timing`, constraints of 122fec7 (runs/core_reset_gates.rst, section 4) |
| Reset at the ports, in simulation | every core output low after each edge with `rst_n` low, every AXI ready and valid after each edge with `axi_rst_n` low, SLVERR from the first edge | pass as written and with every unit's reset falling at the third edge; 10 of 10 damaged copies caught | `make reset-async`, `make reset-async-bad`, c6729db |
| Select loop margin for ECO 2 | 100 ps | +120.7 ps; revision B after ECO 2 +72.2 ps | `make select-loop` on each partition sign-off run, 692dd79 and c6729db |
| Static IR drop, partition | 0.5% | 0.094% at 12.98 mW (revision B 0.094% at 13.17 mW) | partition sign-off `ir`, 692dd79 and c6729db |
| Static IR drop, top | 2.5% | 1.22% worst net (VDD; VSS 1.14%) at 132.0 mW, revision A, in the rerun of the check; revision B not measured, *est.* | top sign-off `ir`, rerun alone on 63a49ac (`--only gatesim,power,ir`) |
| Top power on the workload, TT | at most 150 mW, both revisions | 132.0 mW revision A (131.99 mW, in the rerun of the check and in the record run on 2f94d94); revision B not measured, *est.* | top sign-off `power`, rerun alone on 63a49ac |
| Data macros' own Liberty power | at most half of release 1.1's 45.36 mW | not measured in this release: `make power-groups` reads a whole top run with its power | `make power-groups` on each top sign-off run, 63a49ac |
| SRAM gate enables timed, both modes | clock-gating setup at SS and hold at FF at least 0, no exception | `func`: data +129.0 / +172.7 ps, tag +237.6 / +106.5 ps; `shift`: enables held low, no path | `make gate-timing`, layouts of dbf2115 |
| SRAM clock arrival against release 1.1 | within 10 ps at SS | 6 of 20 (open), -1.1 to +48.0 ps at SS | `make clock-report`, layouts of dbf2115 |
| Die area | at most 75,581 um2 | 75,580 um2 (386.64 x 195.48 um) | top sign-off `placement`, 63a49ac |
| DRC and LVS, both levels | clean | pass at both levels, 0 violations (partition both revisions, top revision A; no LVS deck for asap7, the metal traced to the cells' pins) | release 1.4 sign-off runs |
| Gate-level simulation, both levels | every run | every run on both partitions; revision A's top every run of the synthesized netlist in its release run and of both netlists in the rerun of the check; revision B's top not run | sign-off `gatesim`, 63a49ac |
| SLVT share | at most 32% | 4.6% partition (revision B 5.1%), 2.5% top (routed) | `scripts/vt_share.py`, layouts of dbf2115 |
| Utilization after placement | 40 to 50%, from an outline sized at 44% | 49.5% (cells of both levels and the SRAMs over the core less the keep-out) | `scripts/check_floorplan.py` (14 of 14), layouts of dbf2115 |
| Scan chains balanced within a clock | 10% | 0.0% (2,037 to 2,038 flip-flops on the 15 `clk` chains, revision A) | `make scan-top`, layouts of dbf2115 |
| Scan flush, all 16 chains | every chain | 16 of 16 at the top and 8 of 8 in the partition, both revisions | `make scan-top`, `make scan-front`, layouts of dbf2115 |
| Global routing without overflow | none | 2 edges partition, 23 top (open) | flow `5_1_grt`, layouts of dbf2115 |
| Coverage, lines and branches | 90% | 100% and 100% partition, 99.7% and 98.5% top | sign-off `coverage`, release 1.4 runs |
| Mutants caught | 26 of 30, 14 of 20 | partition all 30 and 19 of 20 (survivor 91; revision B 30 of 30 and 20 of 20); top 27 of 30 and 19 of 20 (revision A); survivors 14 (the `filter_valid` gate) caught by `make reset-async-bad`, 18 caught by `make reset-async`, 22 proved equal by `tests/formal/mutants.sh` (37 proofs passed on e7e6589, whose `txu_sched.sv` is unchanged), 104 caught by `make gating-bad`; 91 in the partition caught by `make commit-order-bad` | sign-off `mutants`, release 1.4 runs |
| Synthesized cells per level | at most 99,000, 1.5 times the `cells` setting of 66,000, as sign-off's `size` check compares | 47,808 partition, 70,631 top | sign-off `size`, release 1.4 runs |
| ECO size | at most 1.5% of instances each | ECO 1 0.26%, ECO 2 0.44% | `scripts/eco_count.py`, layouts of dbf2115 |
| Hold buffers, at most release 1.1's plus 10% | 2,053 partition, 7,103 top | 3,228 (open) and 6,673 | `make hold-buffers`, layouts of dbf2115 |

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
| `make reset-timing`, `make reset-timing-bad` | the assertion of each reset port on one level's sign-off run (the partition's by default), through the clears and by any route, setup and hold in both modes at SS and FF, and its failure on constraints without the timer's clear arcs (`make flat-timing` reports the class through the clears across both levels, and `make flat-timing-bad` holds the same bad case) |
| `make reset-async`, `make reset-async-bad` | both resets dropped between edges with traffic in flight, once as written and once with every unit's reset falling at the third edge, and the check's failure on ten damaged copies |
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
