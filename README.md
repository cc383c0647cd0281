# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Placed top level on the L outline, run r07](runs/img/r07_top_floorplan.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it byte for byte from a clean checkout and passed it again
(run r12). The top is not. It is placed with met timing and has its clock tree. Its global route
overflows by 82 (run r11), and its first detailed routing pass still had 38,168 violations after
two iterations and was stopped (run r12), so it has no route database, GDS or sign-off run yet.
The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top +21.5 ps placed, +9.0 ps after its clock tree | r10, r07 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 51.7%, spine C band 58.4%, control strip 55.8% | r07 |
| Top global route | no overflow | not met: 82 overflow with the tile typed PAD for the global router, every planned cut under 60% | r11 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 0.3% with the placed top | own SLVT count |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top not run | r10 |
| Clamps | every tile-to-top net clamped | passes on the top after its clock tree (4,144 clamps) | own clamp check, r07 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the placed top (instance names mended, see verify/README.rst) with the routed tile | own power-off simulation |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout; top: lock, design, bench, coverage and mutants pass, no full run | r10, r12, CI |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: the top's global route, and with it the top's detailed route, GDS, views and its full sign-off
run in func, bypass and shift. After the global route, the top misses setup by 487 ps at SS on the
odd group bus into the output stage's bypass gates (run r12). The flat timing across both levels, the
clock levels measure and the IR maps of the top are written and seen to fail on bad inputs, but need
the top's final netlist, parasitics and drop results. `make signoff` from a clean checkout has
rebuilt and signed off the tile, and stopped in the top's detailed route (run r12).

## Tools

The project needs `signoff`, the sign-off command installed on this machine, which judges every
level. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys
with its built-in slang frontend, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

    make ci            # the test command: model tests, bench and mutants at both levels,
                       # the tile through global placement, early sign-off runs, floorplan check
    make synth         # both levels through ORFS synthesis
    make place-tile    # the tile through global placement
    make groute-top    # the top through global route on the tile's views
    make final-tile    # the tile through clock tree, routing, ECO and GDS
    make views-tile    # the routed tile's abstract and timing views, one corner a session
    make route-top     # the top through clock tree, global route, repair on the global
                       # route (a session of its own) and detailed route
    make eco-top       # threshold voltage swaps on the routed top for slew and setup
    make final-top     # the top through its ECO and GDS
    make images-top-routed IMAGE_STAGE=final   # the routed top's picture and router markers
    make signoff       # every level, then the project's own checks (verify/)

`.ci/run` installs pytest and calls `make ci`. Build results go to `build/`. Layout stages take
`THREADS` (default 4). The recorded layouts were built with `THREADS=8`, and the detailed router
repeats exactly only at a fixed thread count. While the top's floorplan is not accepted, its routing
stage needs `ALLOW_CONGESTION=1` to route through the global router's overflow, and
`ROUTE_ITERATIONS` (40 by default) is the detailed router's last iteration; the recorded top was
built with `ROUTE_ITERATIONS=1`, which ran iterations 0 and 1 (run r14).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review table |
| `model/` | Python reference model, decoder, vector generator and their tests |
| `rtl/` | SystemVerilog of both levels and the cell wrappers |
| `tb/` | top-level testbench and its description |
| `constraints/` | SDC by level and mode, and the power intent (UPF) |
| `flow/` | synthesis settings, place-and-route stages, scan scripts, floorplan check |
| `verify/` | flat timing, clock levels, IR maps, clamp and UPF checks, scan shift, reset and power-off simulations, SLVT and utilization |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table and run records |
| `tests/cases/` | vectors and the bad inputs that the own checks must fail on |
