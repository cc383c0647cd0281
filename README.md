# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level, run r31](runs/img/r31_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12, r14,
r28 and r29). The top is not yet. Its floorplan is accepted (run r16). Up to run r30 the tile's
timing views, which the top is placed, repaired and signed off against, carried no wire delay: the
views stage extracted the routed tile but did not read the parasitics back into timing, so the
tile's clock-to-output read about 150 ps early and its input hold about 53 ps early. The views now
read the SPEF back, and a check fails the stage when a loaded driver has no parasitics. The tree
stage also builds the top's clock branch to the tiles again with short nets, since the tree
builder's branch clocked tiles 1 and 3 about 160 ps after tiles 0 and 4 once routed.

The better of the two top runs since then (r31, a scratch build of the top on r29's tile with its views written again; r32 tried a further balancing step and came out worse) reads
SIGNOFF FAIL: setup misses by 57.4 ps at SS into tiles 1 and 3 (on the true views; r30 read -2.1 ps on
views without wires), the port skew of the `in_ready` register and one clock slew fail, two routing
violations lie at the notch edge, 125 pins are over the slew limit, and the static drop reads 2.41%
on VDD, 3.07% on VSS and 2.05% on VDD_CMP against 1.9%. Flat timing across both levels improved from
-197.9 to -88.1 ps of setup. These and the own utilization check stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top on tile views with wires -57.4 ps setup (SS), +13.1 ps hold (FF) after extraction and the ECO; flat across both levels -88.1 ps setup (SS), -29.4 ps hold (FF) on the block input ports | r10, r31 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 49.4%, spine C band 64.1%, control strip 80.9% (placed) | own utilization check, r29, r31 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 5.1% of the routed top's own cells, 0.6% of both levels | own SLVT count, r31 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 2.41%, VSS 3.07%, VDD_CMP 2.05% | r10, r31 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r29, r31 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r29, r31 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout and again with the guarded RTL; top: SIGNOFF FAIL, 23 checks pass, clocks fail, routing (2 violations), setup, slew and IR drop open | r10, r19, r31 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. The last release run (r29) is `make signoff THREADS=8 ALLOW_CONGESTION=1` from a
clean clone of 1603c68 with an empty build folder: it rebuilt both levels to GDS, signed off the tile
again, read SIGNOFF FAIL at the top and ran every own check. Its top was placed and signed off
against tile views without wire delay, and flat timing, which reads the tile's own netlist and SPEF,
missed setup by 197.9 ps out of tile 5. Two causes were traced on its files (run r31): the views
stage never read the extracted parasitics back into timing, and the tree builder drove tiles 1, 3, 5
and 7 from one buffer over 320 um of wire. Both are mended. The placement stage also moves
`in_ready`'s port buffer, gate and registers below its pin, which met `in_ready` in run r30.

Run r31 rebuilt the top from its floorplan on r29's tile with the tile's views written again. The
tiles' clock arrivals spread 42 ps after extraction where r29's spread 102 ps, and flat timing
reads -88.1 ps of setup into tile 1 and -1.9 ps out of the tiles. The top's sign-off misses setup by
57.4 ps on the odd group bus into tiles 1 and 3, and its clock check fails on the `in_ready`
register's port skew (58.0 ps against 47.2 ps) and a 60.9 ps clock slew at TT on a select register.
Flat, the top's registers are clocked 54 to 97 ps after the tiles', because the top balances against
the view's latest register (303 ps after the pin at SS) where the tiles' registers lie about 258 ps
after it on average; balancing against the tile's mean clock arrival is the next step. Flat timing
also takes the ports' reference from the mean over the tiles' registers too, so the block input
ports miss hold there by up to 29.4 ps at FF while the top's sign-off meets it by 13.1 ps. The tree
stage's estimate and the global route disagree on the new branch by up to 31 ps, but balancing it
again by size on the global route (run r32) spread it more once extracted (50 ps) and read setup
-86.5 ps, with a short at the notch corner, so the flow balances on the estimate alone. Two spacing violations
lie between notch port wires and the notch obstruction, 125 pins are over the slew limit (group bus
repeaters at the end of long detoured wires), and the power plan reads 2.41% on VDD, 3.07% on VSS
and 2.05% on VDD_CMP, worst among the block input repeaters at the notch corner of the spine C band
and at a group bus driver in spine A; along spine A the M8 straps between same-net bumps cost about
9 mV on top of the grid below M9, so meeting 1.9% needs more than this grid can give. The new cells
that join the spine C band and the control strip put both over the own utilization check's 61%. The
clamp check, the UPF check, power-off, reset and scan shift simulations, the SLVT share, the clock
level script and the IR maps pass on r31's final files.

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
    make views-tile    # the routed tile's abstract and timing views, one corner a session,
                       # from its extracted wires
    make route-top     # the top through clock tree, global route, repair on the global
                       # route (a session of its own) and detailed route
    make correlate-rc-top RC_RUN=<run>   # fit the top's layer resistance and capacitance
                       # (flow/pnr/top/layer_rc.tcl) to a routed top's extracted wires
    make route-eco-top # metal ECO on the routed top: slew and setup repair on the extracted
                       # parasitics, and the marked and changed nets routed again (not yet in use)
    make eco-top       # threshold voltage swaps on the routed top for slew and setup
                       # (on the metal ECO's database with TOP_METAL_ECO=1)
    make final-top     # the top through its ECO and GDS
    make images-top-routed IMAGE_STAGE=final   # the routed top's picture and router markers
    make signoff       # every level, then the project's own checks (verify/)

`.ci/run` installs pytest and calls `make ci`. Build results go to `build/`. Layout stages take
`THREADS` (default 4). The recorded layouts were built with `THREADS=8`, and the detailed router
repeats exactly only at a fixed thread count. The floorplan's global route ends with no overflow,
but the routing stage's global route after the tree and repair still leaves some (5 in run r31),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the routing stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The last top (run r31) ran all 40, in about 60 minutes.

The metal ECO stage (`flow/pnr/top/route_eco.tcl`) is left out of `make final-top` and `make
signoff` unless `TOP_METAL_ECO=1` is given. On the routed tile, as a trial of the script, its
detailed route stopped with DRT-1231 (a pin with no access point) on nets that the stage had not
touched, once in each of its first two rounds, each round rerouting the named net. The third round
ran, and after 10 iterations left 959 violations, most on the nets of the seven buffers that the
stage had added and on the supply nets, where the tile's own route was clean. The cause is not yet
found. On r30's routed top the stage changed 783 cells and rerouted 1,202 nets, and its detailed
route reported 21,108 violations at 90% of its first iteration, after 26 minutes, so that trial was
stopped.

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
