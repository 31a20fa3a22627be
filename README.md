# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Routed top level](doc/images/bayfield_txu.png)

## Status

Revision A is **signed off at both levels** on the layouts of commit
cb670a0: each level ended `SIGNOFF PASS` in a whole run of the sign-off
command, the partition first and the top after it (runs/txu_front_signoff.rst,
runs/bayfield_txu_signoff.rst).

- `txu_front`: `SIGNOFF PASS`, 26 checks passed, on commit cb670a0.
- `bayfield_txu`: `SIGNOFF PASS`, 29 checks passed, on commit 3d70846,
  whose layouts are those of cb670a0 (the commits between them add
  records and bench cases only).

Revision A is the RTL frozen at commit d1de01f with two changes named in
the specification's section 15: the cache invalidation (CTRL.INVALIDATE and
STATUS.INVALIDATING) and STATUS.BUSY held over the scheduler's registered
busy flag. Against the first whole runs, the top's drop now passes (denser
M8 and M9 mesh, bumps on a square 40 um array), the 15 `clk` scan chains
are balanced (each of chains 0 to 7 continues through a top segment),
spare gates stand beside four units, and the partition keeps the
registered footprint lengths that ECO 1 reads.

The project's own checks pass on the signed-off netlists: the scan flush on
all 16 chains, the four-state reset simulation on the RTL and both final
netlists, the floorplan check with its scan balance (0.0% spread), the
Vt share and the select loop's margin. Flat timing across both levels
passes in every mode and corner (func SS setup +36.6 ps, FF hold +7.6 ps,
runs/closure_layout.rst).

Still open, each in [signoff/pending](signoff/pending) or the records:

- Global routing of both signed-off layouts ends with edges over capacity
  (10 in the partition, 48 at the top, one track each); detailed routing
  is clean (runs/congestion.rst).
- Revision B (ECO 1 and ECO 2) is applied to the routed partition as
  scripted stages, proved equal to its RTL, and its partition ends
  `SIGNOFF PASS` (27 checks, frozen included, commit ceb62b9,
  runs/eco_flow.rst). The top has not been signed off with it yet. `make views` writes
  revision A's hand-off views, whose read-backs all pass and reject every
  damaged copy (runs/views.rst). Revision B's views and release 1.0 are
  not made.
- Two mutants survive at the top and are argued unobservable at the ports,
  without a complete proof (runs/testbench.rst, section 4).
- The hit-latency check passes on the RTL and has not yet been run on the
  netlists (runs/testbench.rst, section 5).
- `make signoff` has not been run end to end from a clean checkout.

The figures below name the commit and the run that made them; the runs are
recorded in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 (revision B 1.895) | testbench `workload`, sign-off runs of cb670a0 |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Hit latency, issue to filter port | 6 cycles | 6 in every timed beat, 12 runs (647 beats in the directed run); gate level not yet run | `make hit-latency`, RTL, 1720ab8 |
| Core clock 1.0 GHz, setup, partition | WNS at least 0 | +38.4 / +268.3 / +326.4 ps at SS / TT / FF | partition sign-off, cb670a0 |
| Core clock 1.0 GHz, setup, top | WNS at least 0 | +73.7 / +166.5 / +220.3 ps at SS / TT / FF | top sign-off, cb670a0 |
| Hold, partition and top | at least 0 | +7.6 ps and +8.4 ps at FF (worst corner) | same runs |
| Select loop margin for ECO 2 | 100 ps | +128.4 ps; revision B after ECO 2 +90.5 ps | `make select-loop` on each sign-off, cb670a0 and ceb62b9 |
| Static IR drop, partition | 0.5% | 0.078% at 13.4 mW | partition sign-off `ir`, cb670a0 |
| Static IR drop, top | 2.5% | 1.34% VDD, 1.42% VSS at 169.7 mW | top sign-off `ir`, cb670a0 |
| Die area | at most 75,581 um2 | 75,580 um2 (386.64 x 195.48 um) | top sign-off `goals`, cb670a0 |
| DRC and LVS, both levels | clean | pass | sign-off runs, cb670a0 |
| Gate-level simulation, both levels | every run | 24 of 24 on each level | sign-off runs, cb670a0 |
| SLVT share | at most 32% | 2.0% partition, 4.1% top (routed) | `scripts/vt_share.py`, cb670a0 |
| Starting utilization | 44% | 44.0% (49.4% once placed) | `flow/outline.py` and `scripts/check_floorplan.py`, cb670a0 |
| Scan chains balanced within a clock | 10% | 0.0% (2,020 to 2,021 flip-flops on the 15 `clk` chains) | `scripts/check_floorplan.py`, cb670a0 |
| Global routing without overflow | none | 10 edges partition, 48 top (open) | flow `5_1_grt`, cb670a0 |
| Coverage, lines and branches | 90% | 100% and 100% partition, 99.7% and 99.0% top | sign-off `coverage`, cb670a0 |
| Mutants caught | 26 of 30, 14 of 20 | all drawn partition, 28 of 30 and 20 of 20 top | sign-off `mutants`, cb670a0 |
| Cells per level | at most 66,000, twice the 33,000 first planned for each level | 48,080 partition, 69,059 top | synthesis, cb670a0 |
| ECO size | at most 1.5% of instances each | ECO 1 0.23%, ECO 2 0.39% | `scripts/eco_count.py`, cb670a0 |
| Power on the workload, TT | - | 169.7 mW, 150.0 mW of it in the SRAMs and the partition | top sign-off `power`, cb670a0 |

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
| `make signoff`, `make signoff RELEASE=1` | both revisions from a clean checkout to GDS, the sign-off command on each of the four levels (with its release bars) and the own checks of both revisions (outside CI, about 5 hours) |
| `make images` | layout pictures in `doc/images/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI) |
| `make rev-b`, `make rev-a1` | revision B (or A with ECO 1 alone) in `build/rev_b/rtl`, from `rtl/` and the patches in `eco/` |
| `make synth-front-rev-b`, `make synth-front-rev-a1` | the partition of that revision, synthesized in `build/rev_b/` (or `build/rev_a1/`) |
| `make eco1-front`, `make eco2-front` | ECO 1 on revision A's routed partition, and ECO 2 on that result (revision B), in `build/txu_front_eco1/` and `build/txu_front_rev_b/` |
| `make equiv-eco1-front`, `make equiv-eco2-front` | each ECO's routed netlist against its patched RTL |
| `make abstract-front-rev-b`, `make final-top-rev-b` | revision B's partition views, and revision B's top (revision A's routed top with revision B's partition) in `build/bayfield_txu_rev_b/` |
| `make hit-latency-rev-b` | the hit-latency check on revision B's RTL and netlists |
| `make views REVISION=b` | revision B's hand-off views |

`build/` holds every result and is not committed.

## Documents

- [Design specification](doc/specification.rst)
- [Interface specification](doc/interface.rst)
- [Plan review](doc/design_review.rst)
- [Integration notes](doc/handoff.rst)
- [Runs](runs/README.rst)
