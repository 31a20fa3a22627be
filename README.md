# Bayfield-TXU

Bayfield-TXU is the trilinear optimization and texel cache unit of a mobile
GPU's texture sampler. It takes one quad of four pixels a cycle, computes the
level of detail, forms the bilinear tap addresses at one or two mip levels,
folds taps that share a 64-bit bank word into one fetch, and reads up to eight
words a cycle from a 32 KB, 16-bank, four-way texel cache built from 20 SRAM
macros. It is implemented in ASAP7 at 1.0 GHz as two levels: the front-end
partition `txu_front` and the top `bayfield_txu`.

![Routed top level](doc/images/bayfield_txu.png)

## Status: release 1.1

**Release 1.1** delivers revisions A and B again, from commit 53619b3,
with the hold repair moved to its causes. Each of the four configurations
ended `SIGNOFF PASS` in a whole run with `--release`, made by
`make signoff RELEASE=1` from an empty `build/` folder in 191 minutes
(runs/release_1_1.rst). Release 1.0 is commit d8634b2 (runs on 626d3aa),
which still builds it.

| Level | Revision A | Revision B | Revision A with ECO 1 alone |
|---|---|---|---|
| `txu_front` (partition) | `SIGNOFF PASS`, 27 passed, release | `SIGNOFF PASS`, 28 passed (frozen included), release | `SIGNOFF OPEN`, 24 passed, 4 open (testbench rows) |
| `bayfield_txu` (top) | `SIGNOFF PASS`, 30 passed, release | `SIGNOFF PASS`, 30 passed, release | `SIGNOFF OPEN`, 25 passed, 5 open (testbench rows, and `levels` for its open partition) |

The scan chains are stitched again after the clock tree, leaf by leaf,
hold repair may use the HB delay cells, the hold margins are derived per
level (4 ps in the partition, 3 ps at the top, in place of 10), and the
data and tag SRAMs are clocked from two and one levels higher in the
register tree (runs/hold_repair.rst, and the specification's sections on
clocks and on scan). Release 1.0 against 1.1, revision A, from the
layouts of d8634b2 and of this release:

| Figure | Partition 1.0 | Partition 1.1 | Top 1.0 | Top 1.1 |
|---|---|---|---|---|
| Hold buffers (target at most half of 1.0) | 8,786 | 1,866 | 28,569 | 6,457 |
| Of them on scan links | 6,554 | 297 | 18,499 | 1,373 |
| Of them on SRAM inputs | 0 | 0 | 5,313 | 1,769 |
| Standard-cell area, um2 | 9,101 | 8,468 | 16,776 | 14,976 |
| Power on the workload at TT, mW | 13.4 | 13.0 | 169.7 (19.7 in cells) | 167.9 (18.3 in cells) |
| Global-route edges over capacity, first / last | 26 / 10 | 39 / 16 | 55 / 48 | 73 / 60 |
| Setup, SS / TT / FF, ps | +38.4 / +268.3 / +326.4 | +33.1 / +211.5 / +264.2 | +73.7 / +166.5 / +220.3 | +61.6 / +175.9 / +229.2 |
| Hold, SS / TT / FF, ps | . / . / +7.6 | +24.5 / +12.9 / +7.0 | . / . / +8.4 | +14.7 / +11.3 / +6.0 |

Still open, each in [signoff/pending](signoff/pending) or the records:

- Global routing of both levels still ends with edges over capacity (16
  in the partition, 60 at the top, one or two tracks each), in the
  merger's compare logic and over the output queue's read multiplexers.
  Taking out the hold buffers, padding either unit, a density limit over
  the partition's hot spot and a second full global route each left them.
  The fewest were 10 and 48 in release 1.0's layouts; in this release's
  trials the top reached 48 only with the output queue padded, at -7.0 ps
  of setup (runs/congestion.rst, with the maps). Detailed routing is clean.
- ECO 1 alone is signed off whole without the release bars: the
  testbench, which is locked, knows revisions A and B only, and its
  directed run under `+revision=b` also checks ECO 2's age override, so
  that run and the coverage, mutant and gate-level runs that repeat it
  stand open for ECO 1 alone. Every other check passes.
- The top's `clk` tree is longer than in release 1.0 (mean register
  latency 405 ps at SS against 353 ps); a shorter tree was not built.

The two mutants that survived at the top are now proved equal to the RTL
at the ports (runs/testbench.rst, section 8), and `make views-bad` runs on
both revisions' views. The partition's placement by unit is in
[doc/images/txu_front_units.png](doc/images/txu_front_units.png). The figures below name the commit and the run that
made them; the runs are recorded in [runs/](runs/README.rst).

## Targets and results

Release 1.1 figures come from the release run on commit 53619b3
(runs/release_1_1.rst) unless the row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained all-hit workload | at most 2.0 cycles a quad | 1.921 (revision B 1.895) | testbench `workload`, release 1.1 runs, 53619b3 |
| Peak, single-tile quads | one quad a cycle | 1.005 | testbench `peak`, same runs |
| Hit latency, issue to filter port | 6 cycles | 6 in every timed beat, 36 runs on each revision (RTL, synthesized and final netlists) | `make hit-latency`, `make hit-latency-rev-b`, release 1.1 run, 53619b3 |
| Core clock 1.0 GHz, setup, partition | WNS at least 0 | +33.1 / +211.5 / +264.2 ps at SS / TT / FF (revision B +33.2 / +211.6 / +263.4) | partition release 1.1 runs, 53619b3 |
| Core clock 1.0 GHz, setup, top | WNS at least 0 | +61.6 / +175.9 / +229.2 ps at SS / TT / FF, both revisions | top release 1.1 runs, 53619b3 |
| Hold, partition and top | at least 0 | +7.0 ps and +6.0 ps at FF (worst corner), both revisions; flat timing +6.0 ps | same runs, `make flat-timing` |
| Select loop margin for ECO 2 | 100 ps | +127.0 ps; revision B after ECO 2 +79.2 ps | `make select-loop` on each release 1.1 run, 53619b3 |
| Static IR drop, partition | 0.5% | 0.082% at 12.96 mW (revision B 13.15 mW) | partition release 1.1 runs `ir`, 53619b3 |
| Static IR drop, top | 2.5% | 1.41% worst net at 167.9 mW (revision B 168.2 mW) | top release 1.1 runs `ir`, 53619b3 |
| Die area | at most 75,581 um2 | 75,580 um2 (386.64 x 195.48 um) | top sign-off `goals`, 53619b3 |
| DRC and LVS, both levels | clean | pass, 0 violations | release 1.1 runs, 53619b3 |
| Gate-level simulation, both levels | every run | every run on both levels | release 1.1 runs `gatesim`, 53619b3 |
| SLVT share | at most 32% | 3.6% partition (revision B 4.1%), 4.0% top (routed) | `scripts/vt_share.py`, release 1.1 run, 53619b3 |
| Starting utilization | 44% | 44.0% (49.7% once placed) | `flow/outline.py` and `scripts/check_floorplan.py`, 53619b3 |
| Scan chains balanced within a clock | 10% | 0.0% (2,020 to 2,021 flip-flops on the 15 `clk` chains) | `scripts/check_floorplan.py`, 53619b3 |
| Global routing without overflow | none | 16 edges partition, 60 top (open) | flow `5_1_grt`, 53619b3 |
| Coverage, lines and branches | 90% | 100% and 100% partition, 99.7% and 99.0% top | sign-off `coverage`, release 1.1 runs, 53619b3 |
| Mutants caught | 26 of 30, 14 of 20 | all drawn partition, 28 of 30 and 20 of 20 top; the two survivors proved equal to the RTL | sign-off `mutants`, 53619b3; `tests/formal/mutants.sh`, 845f556 |
| Synthesized cells per level | at most 99,000, 1.5 times the `cells` setting of 66,000, as sign-off's `size` check compares | 48,080 partition, 69,059 top | sign-off `size`, 53619b3 |
| ECO size | at most 1.5% of instances each | ECO 1 0.26%, ECO 2 0.40% | `scripts/eco_count.py`, release 1.1 run, 53619b3 |
| Hold buffers, at most half of release 1.0 | 4,393 partition, 14,284 top | 1,866 and 6,457 | `make hold-buffers`, release 1.1 run, 53619b3 |
| Power on the workload, TT | - | 167.9 mW, 149.6 mW of it in the SRAMs and the partition | top sign-off `power`, 53619b3 |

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
| `make signoff`, `make signoff RELEASE=1` | both revisions and ECO 1 alone from a clean checkout to GDS, the sign-off command on each of the six configurations (the four of the release with its release bars) and the own checks of both revisions (outside CI; 191 minutes from an empty `build/` in the release 1.1 run, on 15 cores) |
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
| `tests/formal/mutants.sh` | the formal proofs of the top's two surviving mutants (outside CI, about 5 minutes) |
| `make views REVISION=b` | revision B's hand-off views |

`build/` holds every result and is not committed.

## Documents

- [Design specification](doc/specification.rst)
- [Interface specification](doc/interface.rst)
- [Plan review](doc/design_review.rst)
- [Integration notes](doc/handoff.rst)
- [Runs](runs/README.rst)
