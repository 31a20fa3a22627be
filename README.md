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

The design is **not signed off**. The RTL is frozen at commit d1de01f
(specification, section 15), and both levels are laid out from it to GDS.
Each level has had a whole sign-off run in both modes on that layout:

- `txu_front`: `SIGNOFF PASS`, 26 checks passed (its third whole run).
- `bayfield_txu`: 27 checks passed, and the static drop failed (2.98% on
  VDD, 3.19% on VSS, against 2.5%). Its levels check failed in that run
  because the partition's run then on record had failed on a stale pending
  row; after the partition's pass it passed in a partial run.

The whole runs used the bench of commit bbaaf1b. The bench has since gained
directed timing cases for surviving mutants (runs/testbench.rst). With them
the bench passes on the RTL of both levels in CI, and gate-level simulation
passes 22 of 22 on each level's synthesized and final netlists (`signoff
run ... --only gatesim`, commit 1780240).

The project's own checks passed on the routed netlists: scan flush on all
16 chains, the four-state reset simulation and flat timing across the
hierarchy. The top's floorplan check fails its scan balance, because the
top's chains are twice as long as the partition's.

The figures below name the commit and the run that made them; the runs are
recorded in [runs/](runs/README.rst), and every open item stands in
[signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 | testbench `workload`, sign-off runs of d1de01f |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Core clock 1.0 GHz, setup at SS, partition | WNS at least 0 | +32.9 ps | partition sign-off, d1de01f |
| Core clock 1.0 GHz, setup at SS, top | WNS at least 0 | +54.5 ps | top sign-off, d1de01f |
| Hold at FF, partition and top | at least 0 | +5.6 ps, +7.4 ps | same runs |
| Flat timing, both netlists, every mode and corner | at least 0 | setup +32.2 ps (SS), hold +5.6 ps (FF) | `make flat-timing`, d1de01f |
| Select loop margin for ECO 2 | 100 ps | +136.1 ps | partition sign-off parasitics, d1de01f |
| Static IR drop, partition | 0.5% | 0.07% at 13.5 mW | partition sign-off `ir`, d1de01f |
| Static IR drop, top | 2.5% | 2.98% VDD, 3.19% VSS (fails) | top sign-off `ir`, d1de01f |
| DRC and LVS, both levels | clean | pass | sign-off runs, d1de01f |
| Gate-level simulation, both levels | every run | 22 of 22 on each level | sign-off runs, d1de01f; again with the later bench, 1780240 |
| SLVT share | at most 32% | 4.3% partition, 1.7% top (routed) | `scripts/vt_share.py`, d1de01f |
| Starting utilization | 44% | 43.9% (49.2% once placed) | `flow/outline.py` and `scripts/check_floorplan.py`, d1de01f |
| Scan chains balanced within a clock | 10% | 51.2% between the levels' chains (fails) | `scripts/check_floorplan.py`, d1de01f |
| Outline at freeze | 44% start | die 386.64 x 195.48 um, partition 65.88 x 180.36 um | `flow/outline.py`, d1de01f |
| Coverage, lines and branches | 90% | 100% and 100% partition, 99.7% and 98.9% top | sign-off `coverage`, d1de01f |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 20 of 20 partition, 28 of 30 and 20 of 20 top | sign-off `mutants` in CI on a clean clone, a4e9b4b |
| Cells per level | at most 66,000, twice the 33,000 first planned for each level | 48,098 partition, 69,062 top | synthesis, d1de01f |
| Power on the workload, TT | - | 168.8 mW, 150.1 mW of it in the SRAMs | top sign-off `power`, d1de01f |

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
| `make equiv-front`, `make scan-front`, `make scan-top`, `make reset-x`, `make reset-x-netlist`, `make flat-timing`, `make hit-latency` | the project's own checks |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level and the own checks (outside CI, about 3 hours) |
| `make images` | layout pictures in `doc/images/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI) |
| `make rev-b`, `make rev-a1` | revision B (or A with ECO 1 alone) in `build/rev_b/rtl`, from `rtl/` and the patches in `eco/` |
| `make synth-front-rev-b`, `make synth-front-rev-a1` | the partition of that revision, synthesized in `build/rev_b/` (or `build/rev_a1/`) |
| `make eco1-front`, `make eco2-front` | ECO 1 on revision A's routed partition, and ECO 2 on that result (revision B), in `build/txu_front_eco1/` and `build/txu_front_rev_b/` |
| `make equiv-eco1-front`, `make equiv-eco2-front` | each ECO's routed netlist against its patched RTL |

`build/` holds every result and is not committed.

## Documents

- [Design specification](doc/specification.rst)
- [Interface specification](doc/interface.rst)
- [Plan review](doc/design_review.rst)
- [Runs](runs/README.rst)
