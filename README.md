# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level, run r28](runs/img/r28_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and `make signoff` rebuilt it from a clean checkout and passed it again (runs r12, r14 and
r28). The top is not yet. Its floorplan is accepted (run r16). In its last sign-off run (r28, from a
clean clone) the detailed route ends with two violations, and setup misses by 15.0 ps at SS. The power plan reads a static drop of 2.30% on VDD, 3.07% on VSS and 2.05% on VDD_CMP,
against 1.9%. Still open are that drop, 153 pins over the slew limit, the port skew and clock slew,
two routing violations and the own utilization and flat timing checks.
They stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top -15.0 ps setup on `in_ready` and -14.3 ps into tile 3 (SS), +9.0 ps hold (FF) after extraction and the ECO | r10, r28 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 49.4%, spine C band 63.8%, control strip 80.9% (placed) | own utilization check, r25 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 2.5% of the routed top's own cells, 0.4% of both levels | own SLVT count, r25 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 2.30%, VSS 3.07%, VDD_CMP 2.05% | r10, r28 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r25 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r25 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean checkout and again with the guarded RTL; top: SIGNOFF FAIL, 22 checks pass, routing fails (2 violations), setup, port skew, clock slew, slew and IR drop open | r10, r19, r28 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. The last top run (r28) is `make signoff THREADS=8 ALLOW_CONGESTION=1` from a
clean clone of ef7542c with an empty build folder: it rebuilt both levels to GDS, signed off the tile
again, and read SIGNOFF FAIL at the top with 22 checks passed. The V8.AUX.1 sliver vias are gone
there (drc finds no marker, and fails only because its pending row no longer matches a miss). Two
routing spacing violations remain at the notch (`in_data[1013]` on M2, `in_data[237]` on M4).
Setup misses by 15.0 ps on `in_ready`, from the reset synchronizer, and by 14.3 ps from
`u_input.beat0_select[1]` into tile 3; hold is +9.0 ps. The beat0 select registers load `accept`,
which is `in_valid` and `in_ready`, so they are port registers. The tree stage clocks them one
buffer early for their bus paths to the tiles, which puts `beat0_select[0]` 51 ps ahead of the
port registers' mean against a limit of 47.15 ps. Four clock pins miss the 60 ps clock slew limit
at TT. The group bus repeater inputs carry most of the 153 slew misses. The power plan (bump sites
by tile centre, M9 under each pad on the pad's net, a VDD feed to the east end of spine C, denser
M5 in the spines and M6 over the tiles) reads 2.30% on VDD, 3.07% on VSS and 2.05% on VDD_CMP,
worst among the block input repeaters at the notch corner of the spine C band. A run with those
repeaters spread along the band read 2.3% and 2.4%, but missed setup by 58.8 ps (run r27). Along
spine A the M8 straps between same-net bumps cost about 9 mV on top of the grid below M9, so
meeting 1.9% needs more than this grid can give. The new cells that join the spine C band and the
control strip put both over the own utilization check's 61%, and in r28 make stopped at that
check, so flat timing, the clock-level script, the UPF check and the IR maps last ran on r25's
files. The clamp check, power-off, reset and scan shift simulations and the SLVT share pass on
r28's final files.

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
but the routing stage's global route after the tree and repair still leaves some (15 in run r25),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the routing stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The recorded top (run r25) ran all 40, in about 68 minutes.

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
