# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Placed top level](doc/images/bayfield_txu.png)

## Status

The design is **not signed off**. The RTL is complete at full size and passes
every testbench run; the partition is routed to GDS and the top is being
routed. The figures below come from the commits named in each row, and the
runs are recorded in [runs/](runs/README.rst). Open items stand in
[signoff/pending](signoff/pending).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 | testbench `workload`, 1f72592 |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, 1f72592 |
| Core clock, partition, setup at SS | WNS at least 0 | +28.6 ps | sign-off timing, `txu_front_route.rst`, 494588d |
| Hold at FF, partition | at least 0 | +6.3 ps | same |
| Select loop margin for ECO 2 | 100 ps | +119.3 ps | same |
| Static IR drop, partition | 0.5% | 0.45% (flow estimate) | same |
| Top level, placed, setup at SS | within 50 ps | +51.3 ps (with stand-ins) | `trial_placement.rst`, 235abba |
| SLVT share | at most 32% | 5.8% partition, 17.4% top (placed) | `scripts/vt_share.py`, 235abba |
| Coverage, lines and branches | 90% | passes | sign-off `coverage`, 1f72592 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off `mutants`, 1f72592 |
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
