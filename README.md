# Receive Beamformer

`beamformer` is the receive beamformer of the weld-scanner acquisition chip,
hardened flat on IHP SG13G2 for 133 MHz (7.52 ns at the slow corner). It takes
a 384-bit word of 32 samples every six cycles from a 4-by-8 receive matrix,
keeps 256 samples of every element in seven SRAMs, and forms six beams per
firing by windowed delays, linear interpolation and exact weighted sums. One
beam sample leaves on a 32-bit stream in every cycle while the gates are open,
and an AHB-Lite slave loads the delay tables, gates and weights. The design is
specified in `doc/specification.rst` and `doc/interface.rst`, and chip
integration is described in `doc/integration.rst`.

![Routed block of run final-9](doc/images/routed.png)

The picture shows the final database of run final-9: the macros in grey, the
four row groups in red, orange, green and blue, the echo buffer in purple, the
table in magenta, the frame sequencer in cyan, the AHB side in brown and clock,
repair and other cells in light grey. It is made by `flow/layout_picture.py`
(`make picture`).

## Status

The block passes the full `signoff` run with verdict **SIGNOFF PASS**
(run final-9). Two targets of the project's own stay open, the SRAM clocks'
lead and the cell count (`signoff/pending`). The flow runs from RTL to a
routed GDS at full size.
The latest full `signoff` run (run final-9, `runs/final-9.rst`, recorded in
`runs/signoff.csv`) passes every check, with setup and hold met at every
corner and in both modes and no pin over its slew or capacitance limit.
Run final-9 is the `eco` stage at commit `6920fa5` on the route database
of run route-6 (the flow at commit `928fbae` from an empty build folder),
finished and signed off with the own checks by `make signoff`, and the
hand-off views (`make views`) were built from that database. The RTL was
frozen at commit `ba895fa` and changed once since, at commit `9ad1c2d`,
for the netlist-against-RTL check. The outline (core 2,437.9 µm ×
1,625.4 µm, die 2,472.1 µm × 1,648.1 µm, width 1.5 times the height) is
derived in section 13.3 of the specification from the measured starting
utilization.

The `eco` stage repairs both corners on the routed block's extracted wires
and routes every signal net again. It extracts as sign-off does, with each
cut at the tech LEF's resistance and the capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one (`flow/extract.tcl`). Because the
full reroute moves loads by more than 17%, it judges loads and slews
against their limits divided by 1.3, once on the extracted wires and again
on its own global route, with Metal5's capacitance taken from a fit of the
extraction (`runs/final-6.rst` to `runs/final-9.rst`). Echo SRAM 0, the
table SRAM and echo SRAMs 3 and 4 face their pins into channels open at
one end, so wires to those pins run up to 1,250 µm longer than the pins'
distance. The last pins move with every change to the stage: runs eco-13 to
eco-16 each left one to nine pins over a limit, in different places, so
eco-17's clean result gives later changes no margin to count on.

The drc check runs the kit's main rules. Its extra rule sets are left out
(`decks.extra_rules = false` in `signoff/beamformer.toml`), as a release run
leaves them out for a block of over 10,000 cells, and metal density is not
checked.

The targets of the specification against the measured results are listed
below. Runs are recorded in `runs/runs.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Beam samples per cycle | 1.0 | 1.0 | bench `workload` | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.1% lines, 98.8% branches; 28 of 30 and 18 of 20 | `signoff --only` in CI | met |
| Gate simulation, equivalence, structure, crossings | pass | pass on the synthesized and the final netlist | final-9 | met |
| Netlist against RTL | proved or simulated equal | 14,045 of 14,253 registers proved, the other 208 equal in 64 random runs of 20,000 cycles | final-2 | met |
| Placed setup WNS, slow corner, ideal clocks | at least −0.376 ns (5% of 7.52 ns) | −0.010 ns, one endpoint | trial-9 | met |
| Setup after routing, every corner and mode | no negative slack | +0.204 ns (slow corner, func) | final-9 | met |
| Hold and removal, every corner and mode | no negative slack | hold +0.065 ns (fast corner, both modes) | final-9 | met |
| Clock insertion delay, slow corner, routed | under 2.7 ns | 2.604 ns max, 2.282 ns mean, skew 0.892 ns | final-9, `make clock-report` | met |
| SRAM clocks ahead of the flip-flops | 0.5 ± 0.1 ns | 0.347 to 0.476 ns, six of the seven echo SRAMs outside | final-9, `make clock-report` | open |
| Clock-pin slew, typical corner | at most 150 ps | 131 ps at most | final-9 | met |
| Slew and capacitance limits | none over | none over, every corner and mode | final-9 | met |
| Scan shift through every chain of the routed netlist | ten chains, each flushed | 9 × 1,573 or 1,574 and 1 × 104 flip-flops, pass | final-9, `make scan-shift` | met |
| Four-state reset simulation | no control output unknown after reset | pass | synthesized netlist, `make reset-check` | met |
| Die aspect | width 1.5 × height | 1.5000 (2,472.1 × 1,648.1 µm) | final-2 | met |
| Starting utilization | 54% | 53.7% entering placement | trial-9, CI | met |
| Routing and antennas | no router violation, no antenna violation | sign-off 0 and 0; the flow's router reports 6 shorts at an SRAM's VSS pin | final-9 | met at sign-off |
| Signal layers Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated | as stated, TopMetal2 empty | final-2 | met |
| Static IR drop per rail | under 3% | 0.072% (0.86 mV) worst, from the 704 and 726 TopMetal2 feed points | final-9 | met |
| DRC | no marker | 0 markers, the kit's main rules | final-9 | met |
| LVS | every pin on its net | 241,287 instances, 95,708 nets and 539 ports compared, no fault | final-9 | met |
| Idle standard-cell power | at most 15% of full load | 6.5% (14.05 of 217.03 mW, typical corner, extracted) | final-9, `make power-idle` | met |
| Cell count | about 32,000 (plan) | 65,075 logic cells | final-2 | missed, planned size moved to the measurement |

The open items and their causes:

- The echo SRAMs are clocked 0.347 to 0.386 ns ahead of the flip-flops'
  mean after routing (run final-9), where the tree aims for 0.5 ± 0.1 ns
  on placement estimates. The eco stage's late clock buffers pull the mean
  earlier and the full reroute spreads the SRAM branches. Without those
  buffers (run final-7) one SRAM was 1 ps outside and insertion 2.683 ns;
  aiming the taps 0.08 ns earlier (run final-5) cost setup and insertion.
- The cell count is about twice the plan's estimate (row cell_count).
- The detailed router of the eco stage ends with six shorts between an echo
  clock net and the Metal4 VSS pin at echo SRAM 5's edge, which sign-off's
  routing check, DRC and LVS do not find. Which reading is right has not
  been settled.
- Mending the last pins on the routed database with an incremental route
  fails on this block (run touch-1, `runs/final-8.rst`), so every eco
  change is judged only after a full reroute of about 50 minutes.

Four mutants of the CI draw survive within the bars. Each changes no output
of the block, as far as the bench and a reading of the RTL show: the table
SRAM's read enable stuck at 1 (a write then also reads, and that capture is
never used), the reset of a slice's hold flag and the restart term of its
advance enable (both act only before the start phase refills every window),
and an inverted load of the AHB address holding register (no new address can
reach it while a request is up).

## Using the repository

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow
from synthesis through placement with the floorplan and shift-mode checks (and
the floorplan check on a bad input, which must fail), and `signoff run
--early` on the globally placed database. It ends with a line
`ci: N passed, N failed`. A clean-clone run took 16 minutes.

`make signoff` rebuilds every stage from synthesis to GDS and the hand-off
views, runs every own check and its bad-input twin, and then `signoff run`
with `--record`. It takes hours and runs outside CI. The stages are `synth`,
`floorplan`, `global-place`, `place`, `scan`, `cts`, `route`, `eco`, `finish`
and `gds`; each saves its database in `build/beamformer/` (another folder with
`BUILD=`) and runs again only when the content of its inputs changes. `make
views` writes the hand-off views to `build/beamformer/views/`: GDS, abstract
LEF, Liberty for the slow, typical and fast corners, the netlist with and
without supplies, SPEF and SDC.

The own checks are `make check-floorplan`, `scan-shift`, `reset-check`,
`clock-report`, `power-idle` and `views-bad`, each but the last with a `-bad`
twin that must see the check fail on a bad input, and `make power-sources`
regenerates the IR-drop feed points in `signoff/beamformer.sources.toml`.
`python3 model/generate_vectors.py` rebuilds `tests/cases/`, and
`tb/run_bench.sh` runs the testbench with Verilator outside `signoff`.

Required tools:

- `signoff`, the project's sign-off command, configured in `signoff/beamformer.toml`
- OpenROAD with its Python, and the IHP SG13G2 platform files of OpenROAD-flow-scripts in `$FLOW_HOME`
- Yosys with `read_slang`, Verilator 5 and Icarus Verilog
- KLayout with its Python module (`$PYTHON_EXE`) for the layout stream
- the IHP SG13G2 kit in `$PDK_ROOT`
- Python 3.11 (standard library only)

## Model and vectors

`model/beamformer_model.py` is the bit-exact model of the block at its
ports. The core side is modelled cycle by cycle, one call a `clk` cycle, and
the AHB side by transaction, because the wait states of a request are not
fixed. `tests/test_model.py` holds the model to hand-worked cases, and is the
first step of `make ci`. The model also evaluates a single firing from a JSON
description (`python3 model/beamformer_model.py FIRING.json`), which prints
the beam stream and the final STATUS.

`model/generate_vectors.py` builds each testbench run from fixed seeds, runs
it through the model and writes the stimulus and the expected outputs to
`tests/cases/RUN/`. The file formats are given in `tests/cases/README.rst`.
Vectors are built for the design's window depth of 6 (`--depth` sets another)
and are committed, so a change to the model shows as a change to the vectors.
The commands are listed below.

| Command | Action |
|---|---|
| `python3 model/generate_vectors.py [RUN ...]` | regenerates every run, or the runs named, in `tests/cases/` |
| `make vectors` | regenerates every run in `build/beamformer/vectors/` and compares each file byte for byte with `tests/cases/`, failing on any difference and on a run found on one side only |
| `make vectors-bad` | the same comparison against a copy with one beam sample changed, which must fail |
| `tb/run_bench.sh [RUN ...]` | builds `tb/beamformer_tb.sv` on the RTL with Verilator and runs the vectors |

The testbench reads one run's files with `$readmemh` (`+test=RUN`) and checks
every beam sample, bus response and `irq` window against them. The twelve
runs are `workload`, `steering`, `ramp`, `start`, `drain`, `core_reset`,
`bus_reset`, `table_race`, `strobe`, `registers`, `segments` and `gates`, as
`design.json` lists them. The sign-off checks `bench`, `coverage` and
`mutants` run all twelve on the RTL, and `gatesim` runs them on the
synthesized and the final netlist from three random starts and from all
ones (run final-9). `make vectors` is not one of the own checks of `make
signoff`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and its run script |
| `model/` | bit-exact Python model and vector generator |
| `tests/` | model self-test, vectors, own checks, CI script |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, finish and views |
| `signoff/` | sign-off configuration, locked limits, IR-drop feed points and pending items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the flow runs |
