# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level with the router's last two markers, run r21](runs/img/r21_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12 and
r14). The top is not yet. Its floorplan is accepted (run r16), and since one buffer sits beside
each weak driver of a long net, its detailed route converges to two violations in 40 iterations
(runs r20 and r21). In its last sign-off run (r21) the top passes 21 checks, among them drc, lvs,
clocks, hold and gate-level simulation. Four stay open: setup (-63.7 ps at SS on 39 endpoints),
slew (209 pins), the static drop on VDD (7.8% against 1.9%) and the two router violations. They
stand in `signoff/pending`. A scratch build with driver buffers for registers as well routed with
no violation and read -52.5 ps of setup after its ECO (run r22), but it has no sign-off run yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top -63.7 ps setup (SS, 39 endpoints) and +11.3 ps hold (FF) after extraction and the ECO | r10, r21 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 48.6%, spine C band 54.4%, control strip 55.8% (placed) | r21 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 6.7% of the routed top's own cells, 0.8% of both levels | own SLVT count, r21 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 7.79%, VSS 2.90%, VDD_CMP 3.41% | r10, r21 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r21 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r21 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout and again with the guarded RTL; top: SIGNOFF FAIL with setup, slew, IR drop and routing open | r10, r19, r21 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. The routed top (run r21) misses setup by 63.7 ps on odd group bus paths, which
climb from the select muxes to spine C, run west and come down to tiles 1 and 3 and the output
stage. The block inputs' port nets run up to 230 um from the notch pins to their buffers without a
repeater, and they carry most of the slew misses. VDD reaches the top logic only from the spine
bumps, and the spine C band's east end, under the notch, reads 54.5 mV of drop. Two M2 spacing
violations stay between a group bus net and tile 4's edge in the column 0/1 channel. The tile
model's store assertions now start at the tile's first reset by a guard that only simulators read,
so the tile's netlist is unchanged, and gate-level simulation passes at both levels (runs r19 and
r21). The project's own checks (clamps, UPF, power-off, reset, scan shift, SLVT share, utilization)
pass on r21's final files. `make signoff ALLOW_CONGESTION=1` ran in the main build folder for r21.
It repeats a level's sign-off run only when that level's inputs change, and runs every step before
it fails.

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
but the routing stage's global route after the tree and repair still leaves some (8 in run r21),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the routing stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The recorded top (run r21) ran all 40, in about 30 minutes.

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
