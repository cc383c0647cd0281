# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level, run r34](runs/img/r34_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12, r14,
r28 and r29). The top is not yet. Its floorplan is accepted (run r16).

The last top run (r34, a scratch build on r29's tile) reads SIGNOFF FAIL: setup misses by 5.2 ps
at SS on three odd group bus endpoints (r31: 57.4 ps, r33: 29.8 ps), one select register's port skew
is 3.7 ps over its limit, two routing shorts at the notch corner fail lvs as well, 62 pins are over
the slew limit (r31: 125), and the static drop reads 2.31% on VDD, 3.27% on VSS and 2.05% on VDD_CMP
against 1.9%. Since r31 the tile's views stage writes the mean clock arrival at the tile's registers
and the top balances against it, the top's stages estimate wires with values fitted to a routed and
extracted top, the tiles' clock groups are balanced by delay buffers at their root, the north edge
port buffers sit in the spine C band below their pins, and the ECO stage shifts each tile clock
group by threshold voltage before its other swaps. These misses and the own checks' stand in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top on tile views with wires -5.2 ps setup (SS), +7.3 ps hold (FF) after extraction and the ECO; flat across both levels -23.0 ps setup (SS) into tile 1, boundary hold met, -84.4 ps setup and -12.1 ps hold on port paths whose flat reference register lies inside a tile | r10, r34 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 49.4%, spine C band 64.4%, control strip 80.9% (placed) | own utilization check, r34 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 7.1% of the routed top's own cells, 0.8% of both levels | own SLVT count, r34 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 2.31%, VSS 3.27%, VDD_CMP 2.05% | r10, r34 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r29, r31, r34 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r29, r31, r34 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout and again with the guarded RTL; top: SIGNOFF FAIL, 22 checks pass, lvs fails on two notch corner shorts, routing, setup, port skew, slew and IR drop open | r10, r19, r34 |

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

Runs r31 to r34 rebuilt the top from synthesis on r29's tile with the tile's views written again
(scratch builds, not release runs). Three findings of r31 led to r33 and r34:

- the top balanced the tiles against the view's latest register (303 ps after the pin at SS) where
  the tiles' registers lie 255 ps after it on average, so flat timing read the top's registers 54 to
  97 ps after the tiles'; the tile's views stage now writes that mean and the tree stage balances
  against it;
- the repaired global route read setup +1.7 ps where the extracted top read -243.8 ps: group bus
  nets carried two to three times their estimated capacitance once routed, most of it coupling, and
  detoured past their guides; the top's stages now estimate wires with per-layer values fitted to
  r31's routed top (`make correlate-rc-top`), which took the pre-ECO miss to -152.4 ps in r33;
- the tiles' clock groups, balanced with small trunk and middle buffers on long nets, spread 42 to
  57 ps once routed; r34 balances them with delay buffers at the root and big buffers on the long
  nets, and its ECO stage shifts each group by threshold voltage alone on the extracted top, which
  took setup into tiles 1 and 3 from -188.6 to -150.1 ps before the other swaps brought the top to
  -5.2 ps.

What stays open at the top (r34): the odd group bus still climbs from the spine C band to spine A over
tile 3 in one net, which no row allows to be repeated and which the router lengthens past its guide,
so the last setup misses and most slew misses lie on it; the notch corner, where the port wires of the
notch's two edges converge, left two shorts (r33 left one spacing violation at the west edge); one
select register, clocked a level early on purpose, is 3.7 ps over the port skew limit; and the power
plan reads 2.31% on VDD and 3.27% on VSS, worst among the block input repeaters at the notch corner of
the spine C band and at a group bus driver in spine A, where the M8 straps between same-net bumps cost
about 9 mV on top of the grid below M9, so meeting 1.9% needs more than this grid can give. Commit
68853f8 adds a strip that keeps M2, M3 and M5 off the notch's west edge, and run r35 tried it with
20% slew margin on the repair on the global route; the margin more than doubled the repair's
buffers, the detailed route stalled in spine A, and the run was stopped, so the margin is out again
and the strip is not yet routed through. Flat timing takes the ports'
reference from the mean over the tiles' registers too, so the block input ports miss hold there
while the top's sign-off meets it (r34: -84.4 ps of setup on `scan_in[17]` and -12.1 ps of hold on
`in_data[523]`, against a reference register inside tile 6). The new band cells keep the spine C
band at 64.4% and the control strip at 80.9% against the own utilization check's 61%. The clamp
check, the UPF check, power-off, reset and scan shift simulations, the SLVT share, the clock level
script and the IR maps pass on r34's final files.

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
but the routing stage's global route after the tree and repair still leaves some (8 in run r34),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the routing stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The top runs r33 and r34 ran all 40, in 56 minutes (r33) and 88
minutes (r34, beside r33's sign-off and r35's early stages).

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
