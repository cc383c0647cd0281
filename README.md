# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level, run r29](runs/img/r29_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12, r14,
r28 and r29). The top is not yet. Its floorplan is accepted (run r16). In its last sign-off run (r29,
`make signoff` from a clean clone, with every own check run) the detailed route ends with one
violation at a notch pin, and setup misses by 9.2 ps at SS on `in_ready` alone. With `in_ready`'s
cells moved below its pin (run r30, a scratch build on r29's tile), `in_ready` meets and setup misses
by 2.1 ps into tile 3. The power plan reads
a static drop of 2.29% on VDD, 3.06% on VSS and 2.05% on VDD_CMP, against 1.9%. Still open are that
drop, 139 pins over the slew limit, the routing violation, the setup miss, and the own utilization
and flat timing checks. They stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top -9.2 ps setup on `in_ready` (SS), +13.6 ps hold (FF) after extraction and the ECO, and -2.1 ps into tile 3 with `in_ready`'s cells below its pin; flat across both levels -197.9 ps setup (SS), -48.0 ps hold (FF) | r10, r29, r30 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 49.4%, spine C band 63.8%, control strip 80.9% (placed) | own utilization check, r25, r29 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 2.2% of the routed top's own cells, 0.4% of both levels | own SLVT count, r29 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 2.29%, VSS 3.06%, VDD_CMP 2.05% | r10, r29 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r25, r29 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r25, r29 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout and again with the guarded RTL; top: SIGNOFF FAIL, 23 checks pass, routing (1 violation), setup, slew and IR drop open | r10, r19, r29 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. The last top run (r29) is `make signoff THREADS=8 ALLOW_CONGESTION=1` from a
clean clone of 1603c68 with an empty build folder: it rebuilt both levels to GDS, signed off the tile
again, read SIGNOFF FAIL at the top with 23 checks passed, and ran every own check. One routing
spacing violation remains, between the port wire of `in_data[913]` and the notch obstruction. Setup
misses by 9.2 ps on `in_ready`, from the reset synchronizer through two buffers of its reset fanout,
the gate and its driver buffer to a port buffer in spine A, 94 um below the pin; hold is +13.6 ps.
The placement stage now moves those cells below the pin: in a scratch build on r29's tile (run r30)
`in_ready` met by 132 ps, and setup missed by 2.1 ps from `u_input.beat0_select[1]` into tile 3,
whose odd group bus runs up to the spine C band and back down; VDD read 2.39% there.
The clock checks pass in r29, port skew included. r28, from the same flow sources on another
machine, had missed port skew at `u_input.beat0_select[0]` by 3.9 ps, since the tree stage clocks
the select registers one buffer early for their bus paths to the tiles and the beat0 ones load
`accept`, which makes them port registers; so the top's flow does not repeat exactly across
machines, and that margin is thin. The group bus repeater inputs carry most of the 139 slew misses.
The power plan (bump sites by tile centre, M9 under each pad on the pad's net, a VDD feed to the
east end of spine C, denser M5 in the spines and M6 over the tiles) reads 2.29% on VDD, 3.06% on
VSS and 2.05% on VDD_CMP, worst among the block input repeaters at the notch corner of the spine C
band. A run with those repeaters spread along the band read 2.3% and 2.4%, but missed setup by
58.8 ps (run r27). Along spine A the M8 straps between same-net bumps cost about 9 mV on top of the
grid below M9, so meeting 1.9% needs more than this grid can give. The new cells that join the spine
C band and the control strip put both over the own utilization check's 61%. Flat timing across both
levels misses setup by 197.9 ps at SS and hold by 48.0 ps at FF, at the boundary of the column 0
tiles above all: flat, their registers get the clock about 160 ps after those of tiles 0 and 4,
where the top's tree stage, timed with the tile's view, read about 30 ps. The clamp check, the UPF
check, power-off, reset and scan shift simulations, the SLVT share and the clock-level script pass
on r29's final files.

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
but the routing stage's global route after the tree and repair still leaves some (12 in run r29),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the routing stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The recorded top (run r29) ran all 40, in about 87 minutes.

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
