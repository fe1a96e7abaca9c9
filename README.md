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

![Routed block of run final-19, release 2.0](doc/images/routed.png)

The picture shows the final database of run final-19 (release 2.0): the
macros in grey, the four row groups in red, orange, green and blue, the echo buffer in purple, the
table in magenta, the frame sequencer in cyan, the AHB side in brown and clock,
repair and other cells in light grey. It is made by `flow/layout_picture.py`
(`make picture`). Release 2.1 has the same cells, placement and
signal routing, with supply metal and fill added.

## Status

**Release 2.1** is the hand-off: release 2.0's database with supply metal
and fill added on Metal1 to Metal5 for the kit's metal density rules, as a
metal-only change (`make density`, section 15 of the specification). The
added metal keeps clear of the 74 nets that it could take over a slew or
capacitance limit, and every pin is within its limits. Release 2.1 is
**not signed off**, because Metal2, Metal3 and one Metal5 window stay below
the kit's density minimums over the middle band. The views (`make views`)
are built from release 2.1. Its configuration
(`signoff/beamformer_density.toml`) gives **SIGNOFF OPEN** in run
final-19: 28 checks pass, and placement and drc are open only on rows of
`signoff/pending`.

**Release 2.0** is the routed layout of the RTL with the table-hold mend:
a table access that meets a firing waits only for the start phase
(interface description, section 4.2). It is **signed off**: its
configuration (`signoff/beamformer.toml`) gives **SIGNOFF PASS** with 29
checks in run final-19.

Run final-19 (`runs/final-19.rst`) built both releases from an empty
build folder on 8 threads, with the files of commit `2ac7c12` for every
stage and check, and every own check of both releases passes. Releases
1.0 (commit `db4ce7b`, signed off by run final-15) and 1.1 (commit
`432780b`, run final-17) hold table accesses from an accepted
`fire_strobe` until the end of the start phase, and `make` at commit
`db4ce7b` still rebuilds release 1.0. Release 2.1 of run final-18,
whose density change was not kept clear of any net, is rebuilt by `make
density` at commit `209c48b`.

Metal2 and Metal3 fall short because the signal wiring between the SRAM
banks leaves most free area in gaps too narrow for a filler (run
density-2), and supply wires on the next track, which would close them,
add 47% to the nets' capacitance and cost 1.15 ns of setup (run
density-3). Joined pairs of supply wires fit on Metal2 and Metal4 only
(run density-4). The miss points to a layout-level change: Metal2 and
Metal3 supply straps over the middle band from the floorplan stage, or a
routing density limit there, and a new route.

The outline (core 2,437.9 µm × 1,625.4 µm, die 2,472.1 µm × 1,648.1 µm,
width 1.5 times the height) is derived in section 13.3 of the specification
and held by the locked limits. The RTL was frozen at commit `ba895fa` and
changed twice since, at commit `9ad1c2d` for the netlist-against-RTL check
and at commit `38dea3e` for the table-hold mend.
The inner SRAM rows stand 60 µm back from the core's side edges, so each
outer row's channel opens at both ends, and the echo SRAMs' input registers
stand against their pins (run groute-5, `runs/groute-5.rst`). The eco stage
judges loads and slews against their limits divided by 1.15. Every stage and
the sign-off run use 8 threads, make's default, since the detailed router's
result depends on the thread count.

The targets of the specification against the measured results are listed
below for release 2.0 and, where the density change moves them, for
release 2.1, both from run final-19. Runs are recorded in `runs/runs.rst`,
and sign-off's figures in `runs/signoff.csv`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Beam samples per cycle | 1.0 | 1.0 | bench `workload` | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.1% lines, 98.8% branches; 28 of 30 and 18 of 20 | final-19 | met |
| Gate simulation, equivalence, structure, crossings | pass | pass on the synthesized and the final netlist | final-19 | met |
| Netlist against RTL | proved or simulated equal | 44,877 of 45,085 compare points proved, the other 208 equal in 20,000 random cycles | final-19 | met |
| Setup after routing, every corner and mode | no negative slack | 2.0: +0.493 ns; 2.1: +0.353 ns | final-19 | met |
| Hold and removal, every corner and mode | no negative slack | 2.0: +0.060 ns; 2.1: +0.054 ns | final-19 | met |
| Clock insertion delay, slow corner, routed | under 2.7 ns | 2.0: 2.585 ns max, 2.301 ns mean, skew 0.814 ns; 2.1: 2.643 ns max, 2.353 ns mean, skew 0.833 ns | final-19, `make clock-report` | met |
| SRAM clocks ahead of the flip-flops' mean | 0.84 to 5.13 ns slow, 0.35 to 1.86 ns fast (section 11.1) | 2.0: echo SRAMs 1.061 to 1.102 ns slow, 0.382 to 0.406 ns fast; table SRAM 1.371 ns slow, 0.502 ns fast. 2.1: echo SRAMs 1.072 to 1.123 ns slow, 0.382 to 0.413 ns fast; table SRAM 1.388 ns slow, 0.505 ns fast | final-19, `make clock-report` | met |
| Clock-pin slew, typical corner | at most 150 ps | 2.0: 114.4 ps at most; 2.1: 116.6 ps at most | final-19 | met |
| Slew and capacitance limits | none over | none over, every corner and mode, both releases; highest load 293.8 of 300 fF (`hold24878`, 2.1, slow corner) | final-19 | met |
| Scan shift through every chain of the hand-off netlist | ten chains, each flushed | 8 × 1,574, 1 × 1,573 and 1 × 104 flip-flops, pass, both releases | final-19, `make scan-shift` | met |
| Four-state reset simulation | no control output unknown after reset | pass | final-19, `make reset-check` | met |
| Die area and aspect | at most 4,074,300 µm², width 1.49 to 1.51 × height | 4,074,252 µm², 1.5000 | final-19 | met |
| Starting utilization | 54% | 53.7% entering placement | trial-9, CI | met |
| Routing and antennas | no router violation, no antenna violation | 0 and 0, in the flow's router and at sign-off | final-19 | met |
| Signal layers Metal1 to Metal5, grid on Metal5 and TopMetal1 | as stated, TopMetal2 the chip's | as stated, no TopMetal2 shape, fill included | final-19 | met |
| Static IR drop per rail, full load | under 3% | 2.0: VDD 0.118% (1.41 mV), VSS 0.117% (1.40 mV), 198.4 mW; 2.1: VDD 0.113% (1.36 mV), VSS 0.116% (1.39 mV), 200.2 mW | final-19 | met |
| DRC | no marker | 0 markers of the kit's main rules in both releases | final-19 | met but for density (next row) |
| LVS | every pin on its net | pass, both releases | final-19 | met |
| Idle standard-cell power | at most 15% of full load | 2.0: 6.6% (14.27 of 215.78 mW); 2.1: 6.7% (14.58 of 218.21 mW), `make power-idle` | final-19 | met |
| Metal density, kit's deck | Metal1 to Metal5 35% to 60%, every 800 µm window of Metal2 to Metal5 at least 25% | 2.1: 37.6%, 31.4%, 27.8%, 39.8%, 35.2%; 15 windows below 25% (6 of Metal2 from 20.9%, 8 of Metal3 from 21.8%, 1 of Metal5 at 24.6%) | final-19 | missed on Metal2, Metal3 and one Metal5 window (pending rows) |
| Cell count | about 32,000 (requirement's estimate) | 64,729 logic cells | final-19 | missed, planned size corrected to the measurement |

The SRAM clock lead was closed at the fourth attempt (`runs/lead-4.rst`):
after chains padded to 0.5 ns (run final-9), 16x buffer chains (runs
final-10 and final-12) and 16x inverter chains laid along the pin edge
(runs final-13 and final-14), the outer rows' chains now run along the
inner row's back edge across the channel, away from the wires at the pins.

The open items and known weaknesses:

- The cell count is about twice the requirement's estimate (row
  cell_count of `signoff/pending`).
- Sign-off's full-load power (198.4 mW in all) and the idle test's full
  load (215.8 mW of standard cells) differ, because sign-off counts every
  pin's toggles in a gate-level run and the test propagates the RTL run's
  register activity through the logic. The idle ratio is taken within the
  test.
- Release 2.1 misses the kit's metal density on Metal2, Metal3 and one
  Metal5 window (table above, rows of `signoff/pending` under
  `beamformer_density:drc`). TopMetal2 is at 0% against 25%, as the
  specification leaves it to the chip (a `tool:` row).
- The density change keeps its metal clear of the nets that a wire
  capacitance raised by half would take over a slew or capacitance limit.
  Without that, no net of 100 fF or more grew by over 51% in run
  final-19, but smaller nets grew by up to half their capacitance plus
  23 fF, so a small net near a low limit (an SRAM data output's 64 fF) is
  not covered by the rule itself. The kept-clear space costs density:
  the Metal5 window fell from 25.1% to 24.6%, and Metal2 and Metal3 each
  lost 0.3 points of the die.
- Sign-off's placement check fails on release 2.1, since OpenROAD's
  `check_placement` flags every cell under a vertical Metal2 supply wire
  (DPL-0010, 66,668 cells in run final-19). That rule keeps pins
  reachable for routing that is still to come, and the change draws the
  wires after routing, 0.76 µm from all other Metal2. It stands as a
  `tool:` row, with sign-off's frozen placement item and LVS in its
  place, and no own check was written for it.
- Hold margin is thin: release 2.0 +0.060 ns at sign-off and +0.038 ns on
  its own fast-corner view; release 2.1 +0.054 ns at sign-off and
  +0.033 ns on its views. Release 2.1's views read +0.275 ns of setup at
  the slow corner, from the flow's extraction.
- The kit's extra DRC rule sets ran once, on release 1.1 (run extra-1),
  and found nothing. They were not run on releases 2.0 and 2.1. `make
  signoff` leaves them out (`decks.extra_rules = false` in
  `signoff/beamformer.toml`), as a release run does over 10,000 cells. The
  SRAMs are black boxes to DRC and LVS.
- Floating fill is not extracted (OpenRCX reads no fill). Drawn as
  grounded metal, which bounds its effect from above, it moved release
  1.1's worst setup slack by −0.015 ns and its hold slack by under 1 ps, an
  estimate (`runs/final-17.rst`). The bound was not taken on release 2.1.
- The strict antenna deck, which signoff does not run, marked two nets of
  release 1.0 at cumulative ratios of 205.9 and 201.6 against the limit of
  200, below the 220 that may stand (`runs/final-16.rst`). It was not run
  on releases 2.0 and 2.1.
- `make release` (the release bars) was not run on release 2.0.
- The netlist-against-RTL check compares with `scan_en` low only, and 208
  of its compare points rest on random simulation.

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

`make signoff` rebuilds every stage from synthesis to GDS, applies the
density change (`make density`), and for release 2.0 and release 2.1 in
turn builds the hand-off views, runs every own check of a final database
with its bad-input twin, and runs `signoff run` with `--record` on that
release's configuration (`signoff/beamformer.toml` on `build/beamformer/`,
`signoff/beamformer_density.toml` on `build/beamformer/density/`). The
checks that do not read a final database run once. Release 2.0's
sign-off runs while the density change is built. It took five hours and
three quarters in run final-18, with the machine shared, and runs outside
CI. `make release` applies the release bars (`signoff run --release`) to
release 2.0's database, at the same thread
count, with its reports in `build/beamformer/signoff_release/`. The stages
are `synth`, `floorplan`, `global-place`, `place`, `scan`, `cts`, `route`,
`eco`, `finish`, `gds` and `density`; each saves its database in
`build/beamformer/` (another folder with `BUILD=`), the last in
`build/beamformer/density/`, and runs again only when the content of its
inputs changes. `make views` writes the hand-off views of release 2.1 to
`build/beamformer/density/views/`, and `make views FINAL=build/beamformer`
those of release 2.0 to `build/beamformer/views/`: GDS, abstract LEF,
Liberty and SPEF for the slow, typical and fast corners, the netlist with
and without supplies, SDC for the func and shift modes and the scan chain
description. Each view is loaded as its user will load it
(`doc/release.rst` lists them). `FINAL` selects the release for the own
checks of a final database in the same way.

The own checks are `make check-floorplan`, `scan-shift`, `reset-check`,
`clock-report`, `power-idle`, `vectors` and `views-bad`, each but the last
with a `-bad` twin that must see the check fail on a bad input. `views-bad`
feeds each view's loading check a bad input, and `make power-sources`
regenerates the IR-drop feed points in `signoff/beamformer.sources.toml`.
`python3 model/generate_vectors.py` rebuilds `tests/cases/`, and
`tb/run_bench.sh` runs the testbench with Verilator outside `signoff`.

Required tools:

- `signoff`, the project's sign-off command, configured in `signoff/beamformer.toml` (release 2.0), `signoff/beamformer_density.toml` (release 2.1) and `signoff/beamformer_extra_rules.toml` (a one-off run of the kit's extra DRC rules, run extra-1 on release 1.1)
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
every beam sample, bus response and `irq` window against them, and fails
a transfer that has not completed by its bound. The twelve runs, the
most that sign-off allows, are `workload`, `steering`, `ramp`, `start`,
`drain`, `core_reset`, `bus_reset`, `table_race`, `strobe`, `registers`,
`segments` and `gates`, as `design.json` lists them. The sign-off checks
`bench`, `coverage` and `mutants` run all twelve on the RTL, and `gatesim` runs them on the
synthesized and the final netlist from three random starts and from all
ones (run final-12). `make vectors` and `make vectors-bad` are own checks
of `make signoff`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench and its run script |
| `model/` | bit-exact Python model and vector generator |
| `tests/` | model self-test, vectors, own checks, CI script |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, finish, views and the density change |
| `signoff/` | sign-off configuration, locked limits, IR-drop feed points and pending items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table and records of the flow runs |
