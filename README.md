# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level, run r36](runs/img/r36_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12, r14,
r28, r29 and r36). The top is not yet. Its floorplan is accepted (run r16).

The last release run (r36, `make signoff` from a clean clone of b097eb4) reads SIGNOFF FAIL at the
top with two checks open: 66 pins over the slew limit at SS (worst 511 ps) and a static drop of
2.34% on VDD, 3.25% on VSS and 2.05% on VDD_CMP against 1.9%. Setup met by 0.014 ps, hold by
14.9 ps, the detailed route ended clean after 13 iterations with the notch west edge strip, and
lvs and the clocks check pass; those four checks fail only because their pending rows, written for
r34, matched nothing. The scratch run r37 then tried three changes: result ORs at drive 6 took
every result OR's net off the slew list, a guard in the ECO took the select registers' port skew to
37.0 ps, and moving every north edge input's port buffer into the spine C band made setup miss by
40.4 ps on `scan_in[9]` and added slew misses; the flow has since kept the first two and moves only
the port buffers whose loads lie nearer the band. The floorplan now sizes the spine C band and the
control strip with allowances for what placement adds, which the own utilization check passes at
placement (trial r38, and the routed run r39). r39 signed off with the same two checks open (68 slew
misses, VSS 3.33%), hold missed by 15.8 ps into tile 5, three spacing violations left by the router,
and a scan output lost by the placement stage, which the flow no longer does. A probe of r39's grid
found where its drop arises, and the grid was changed after it (24 um pads, 2.0 um M8 and M9 straps,
four-row via stacks, M5 stripes that reach the spines' outer rails); run r40 builds it. These misses
and the own checks' stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top on tile views with wires +0.014 ps setup (SS), +14.9 ps hold (FF) after extraction and the ECO (r37: -40.4 ps); flat across both levels every boundary path meets on slack at SS (+2.7 ps), -21.2 ps setup into tiles 1 and 3 with the tile at FF, -2.4 ps hold into tile 4 with the tile at SS and the top at FF, -53.8 ps setup on a port path whose flat reference register lies inside a tile | r10, r36, r37 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 49.4%, spine C band 64.4%, control strip 80.9% (placed, r36); with the regions sized again 50.2%, 54.7% and 52.5% (placed, r38, r39 and r40) | own utilization check, r36, r38, r39, r40 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 5.4% of the routed top's own cells, 0.7% of both levels | own SLVT count, r36 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 2.34%, VSS 3.25%, VDD_CMP 2.05% (r36), 2.39%, 3.33%, 2.05% (r39) | r10, r36, r39 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r29, r31, r34, r36 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r29, r31, r34, r36 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout and again with the guarded RTL; top: SIGNOFF FAIL, 22 checks pass, slew and IR drop open; routing, lvs, slack and clocks pass but fail on pending rows that matched nothing | r10, r19, r36 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. The last release run (r36) is `make signoff THREADS=8 ALLOW_CONGESTION=1` from a
clean clone of b097eb4 with an empty build folder: it rebuilt both levels to GDS, signed off the tile
again, read SIGNOFF FAIL at the top (ir and electrical open) and ran every own check. Its top's
detailed route was held stopped for 73.5 minutes while r37 routed.

Since the release run r29, the top has changed in these ways (runs r31 to r37):

- the tile's views stage reads the extracted wires back into timing and writes the mean clock
  arrival at the tile's registers (255 ps after the pin at SS), and the top's tree balances against
  that mean rather than the latest register (303 ps), which flat timing of r31 had read 54 to 97 ps
  apart;
- the top's stages estimate wires with per-layer values fitted to r31's routed top (`make
  correlate-rc-top`), since the repaired global route read setup +1.7 ps where the extracted top
  read -243.8 ps;
- the tiles' clock groups are balanced by delay buffers at the root, and the ECO stage shifts each
  group by threshold voltage alone on the extracted top before its other swaps, then moves any
  select register's clock buffer that lies within 3 ps of the port register limit to a slower
  threshold voltage;
- the north edge output port buffers sit in the spine C band below their pins, and a strip keeps M2,
  M3 and M5 off the notch's west edge, where r31 to r34 left shorts or spacing violations;
- after r36 and r37: result ORs that drive more than 100 um are OR2x6, north edge input port
  buffers sit in the band only when their loads lie nearer it, and the band and control strip are
  sized with allowances (nine rows and a 6.48 um strip). Those after r37 have been taken through the
  global route only (r38) and then routed and signed off (r39);
- after r39: the placement stage keeps port buffers out of the select trees that it rebuilds and
  stops if a port is lost, and the top grid takes 24 um pads, 2.0 um M8 and M9 straps over the tiles
  and spines, six spine A straps, four-row M5 to M8 stacks and channel M5 obstructions no taller than
  the tiles (run r40).

What stays open at the top: the static drop, which r39 read worst on the spine C band's top rail
beside the notch corner (VSS), where the grid had left out the rail's via stacks for 16 um, and
midway between two VDD sites in spine A (VDD), where M8 took 8 to 9 mV; the grid of r40 answers both
but has no signed-off run yet; slew on group bus nets whose routed wires, not their drivers, set the
slew (sized up to BUFx24f on r39's extracted top, 46 of 68 still missed), over a tile, along spine A
or on M2 along the spine C band; and setup and hold, which move by tens of ps from one run to the
next with small changes upstream (setup r34 -5.2 ps, r36 +0.014 ps, r37 -40.4 ps; hold r39 -15.8 ps
into tile 5). r37 left 6 M2 spacing violations along tile 4's west edge and r39 three at the notch
corner and tile 6's edge, where r36 routed clean. Flat timing takes the ports' reference from the mean
over the tiles' registers too, so port paths miss there while the top's sign-off meets them (r36:
-53.8 ps of setup at SS), and at SS the top parts into six tiles take 615 to 781 ps against the
540 ps budget, though every boundary path meets on slack. The clamp check, the UPF check,
power-off, reset and scan shift simulations, the SLVT share, the clock level script and the IR maps
pass on r36's final files.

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
but the routing stage's global route after the tree and repair still leaves some (14 in run r36),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the routing stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The top runs r33, r34 and r37 ran all 40, in 56, 88 and 74 minutes;
r36 routed clean after 13 iterations, in about 60 minutes.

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
