# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Placed top level on the L outline, run r16](runs/img/r16_top_floorplan.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12 and
r14). The top is not. Its floorplan is accepted: with the output stage over column 0 and `IN_REG`
spread over the foot of the column 1/2 channel, the top's global route on the tile's views ends with
no overflow (run r16). Its detailed route does not converge yet. After the tree and repair it left
27,881 violations after two iterations, 20,704 of them in spine A above column 1, where the cell
density reaches 0.69 before the tree (run r16). With half of M2 and M4 in spine A for the global
router it leaves 16,575, now shared with M7 over the tiles beside that part of the spine (run r18). The last full `signoff` run of the top is r14's, on
the first floorplan. The open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top -214.6 ps setup (SS) and -24.8 ps hold (FF) on its first, unfinished route; top +15.9 ps placed on the accepted floorplan | r10, r14, r16 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 52.4%, spine C band 54.4%, control strip 55.8% (placed) | r16 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 17.7% of the routed top's own cells, 1.8% of both levels | own SLVT count, r14 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top not judged, since the unfinished route shorts the supplies (759 shorts) | r10, r14 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r14 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r14 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout; top: SIGNOFF FAIL on its first route, see r14 | r10, r14 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. Its floorplan is accepted (run r16), but spine A above column 1 does not route
in detail. The first routed layout (run r14, on the first floorplan) has GDS and a full sign-off
run in func, bypass and shift, which fails nine checks: routing, drc, lvs and ir on the unfinished
route's shorts, setup (-214.6 ps at SS) and hold (-24.8 ps at FF), slew, clock arrival at the port
registers, crossings (mended since in the configuration) and gate-level simulation. There the tile
model's store assertions fired before reset. They now start at the tile's first reset by a guard
that only simulators read, so the tile's netlist is unchanged and the tile signs off again (run r19).
The project's own checks (clamps, UPF, power-off, reset, scan shift, SLVT share,
utilization) pass on r14's final files. `make signoff` from a clean checkout rebuilt and signed off
the tile and built the top to GDS (run r14). It now repeats a level's sign-off run only when that
level's inputs change, and runs every step before it fails.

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
repeats exactly only at a fixed thread count. The floorplan's global route ends with no overflow,
but the routing stage's global route after the tree and repair still leaves some (110 in run r16),
so that stage needs `ALLOW_CONGESTION=1` to route through it. `ROUTE_ITERATIONS` (40 by default) is
the detailed router's last iteration; the recorded top was built with `ROUTE_ITERATIONS=1`, which
ran iterations 0 and 1 (run r14).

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
