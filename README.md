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

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run. Both levels are routed to GDS with positive setup and
hold slack at every corner in sign-off timing. The partition has had one
whole sign-off run, in which every check but gate-level simulation passed;
the top has not had a whole run yet. The routed layouts are of the RTL before
the STATUS.BUSY fix of commit eb8ec02, which adds two gates to the partition.
RTL freeze is not declared. The figures
below come from the commits named in each row, and the runs are recorded in
[runs/](runs/README.rst). Open items stand in
[signoff/pending](signoff/pending), each with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 | testbench `workload`, 1f72592 |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, 1f72592 |
| Core clock 1.0 GHz, setup at SS, partition | WNS at least 0 | +28.6 ps | sign-off, `txu_front_route.rst`, 494588d |
| Core clock 1.0 GHz, setup at SS, top | WNS at least 0 | +61.7 ps | sign-off timing, `bayfield_txu_route.rst`, bedbc60 |
| Hold at FF, partition and top | at least 0 | +6.3 ps, +5.9 ps | same runs |
| Select loop margin for ECO 2 | 100 ps | +119.3 ps | partition sign-off, 494588d |
| Static IR drop, partition | 0.5% | 0.07% at 13.3 mW of workload power | partition sign-off `ir`, 494588d |
| Static IR drop, top | 2.5% | 2.18% VDD, 2.32% VSS (flow estimate) | `bayfield_txu_route.rst`, bedbc60 |
| DRC and LVS, partition | clean | pass | partition sign-off, 494588d |
| SLVT share | at most 32% | 5.8% partition, 17.4% top (placed) | `scripts/vt_share.py`, 235abba |
| Starting utilization | 44% | 43.9% | `flow/outline.py`, bc5e38e |
| Coverage, lines and branches | 90% | passes on both levels | sign-off `coverage`, eb8ec02 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 and 20 of 20 partition, 27 of 30 and 20 of 20 top | sign-off `mutants`, eb8ec02 |
| Gate-level simulation, partition | every run | fails (see pending) | partition sign-off, 494588d |
| Cells, planned 66,000 | 1.5 times planned per level | 47,967 partition, 69,062 top | synthesis, bc5e38e |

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
| `make equiv-front`, `make scan-front`, `make scan-top`, `make reset-x`, `make flat-timing` | the project's own checks |
| `make images` | layout pictures in `doc/images/` |
| `make model` | the Murphi models of the miss, fill and replay protocol (outside CI) |

`build/` holds every result and is not committed.

## Documents

- [Design specification](doc/specification.rst)
- [Interface specification](doc/interface.rst)
- [Plan review](doc/design_review.rst)
- [Runs](runs/README.rst)
