# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Routed top level](doc/images/bayfield_txu.png)

## Status: release 1.0

**Release 1.0** delivers revisions A and B, both **signed off at both
levels**: each of the four configurations ended `SIGNOFF PASS` in a whole
run with `--release` on commit 626d3aa, made by `make signoff RELEASE=1`
after both revisions' layouts were rebuilt from an empty `build/` folder
(runs/release.rst).

| Level | Revision A | Revision B |
|---|---|---|
| `txu_front` (partition) | `SIGNOFF PASS`, 27 passed, release | `SIGNOFF PASS`, 28 passed (frozen included), release |
| `bayfield_txu` (top) | `SIGNOFF PASS`, 30 passed, release | `SIGNOFF PASS`, 30 passed, release |

Revision B is revision A with ECO 1 (the collapse guard in `txu_lod`) and
ECO 2 (the scheduler's age override), applied as scripted stages to
revision A's routed partition: ECO 1 changes 149 instances (0.23%) and
ECO 2 248 (0.39%), against a limit of 1.5% each, with pins, macros and
the clock tree unchanged; each routed netlist is proved equal to its
patched RTL (exit 0). Its top is revision A's routed top with revision
B's partition views and GDS (runs/eco_flow.rst). `make views` writes the
hand-off views of both revisions, and every read-back passes
(runs/views.rst, doc/handoff.rst).

The project's own checks pass on both revisions in the same run: the
scan flush on every chain, the four-state reset simulation, the hit
latency of 6 cycles on the RTL and both netlist levels, the Vt share, the
floorplan check, the select loop (+128.4 ps in A, +90.5 ps in B) and flat
timing across both levels in every mode and corner.

Still open, each in [signoff/pending](signoff/pending) or the records:

- Global routing of both revision A layouts (and so revision B's top)
  ends with edges over capacity (10 in the partition, 48 at the top, one
  track each); detailed routing is clean (runs/congestion.rst).
- Two mutants survive at the top in both revisions and are argued
  unobservable at the ports, without a complete proof
  (runs/testbench.rst, section 4).
- ECO 1 alone is not a delivered revision and was not signed off whole.
- `make views-bad` was run on revision A's views only.

The figures below name the commit and the run that made them; the runs are
recorded in [runs/](runs/README.rst).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 (revision B 1.895) | testbench `workload`, release runs, 626d3aa |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Hit latency, issue to filter port | 6 cycles | 6 in every timed beat, 36 runs on each revision (RTL, synthesized and final netlists) | `make hit-latency`, `make hit-latency-rev-b`, release run, 626d3aa |
| Core clock 1.0 GHz, setup, partition | WNS at least 0 | +38.4 / +268.3 / +326.4 ps at SS / TT / FF (revision B +38.3 / +268.4 / +325.2) | partition release runs, 626d3aa |
| Core clock 1.0 GHz, setup, top | WNS at least 0 | +73.7 / +166.5 / +220.3 ps at SS / TT / FF, both revisions | top release runs, 626d3aa |
| Hold, partition and top | at least 0 | +7.6 ps and +8.4 ps at FF (worst corner); revision B +7.1 and +8.4 | same runs |
| Select loop margin for ECO 2 | 100 ps | +128.4 ps; revision B after ECO 2 +90.5 ps | `make select-loop` on each release run, 626d3aa |
| Static IR drop, partition | 0.5% | 0.078% at 13.4 mW (revision B 13.6 mW) | partition release runs `ir`, 626d3aa |
| Static IR drop, top | 2.5% | 1.42% worst net at 169.7 mW (revision B 170.0 mW) | top release runs `ir`, 626d3aa |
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
| `make signoff`, `make signoff RELEASE=1` | both revisions from a clean checkout to GDS, the sign-off command on each of the four levels (with its release bars) and the own checks of both revisions (outside CI; 158 minutes from an empty `build/` in the release run, on 15 cores) |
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
