# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Routed top level, run r49](runs/img/r49_top_routed.png)

The tile is signed off: its routed layout passes every check of `signoff` in both of its modes
(run r10), and it was rebuilt from an empty build folder and passed again (runs r12, r14, r28, r29,
r36, r41 and the release run r42). The top is not yet. Its floorplan is accepted (run r16).

The release run r42 (`make signoff` from a clean clone of 577c833) rebuilt both levels in about four
hours. On r41's flow the top then missed hold into tile 6 by 11.0 ps and a scan output's setup by
2.35 ps, where r41 had met both, and VDD dropped 1.99% at the notch corner again. The placement stage
now takes the block input repeaters off that corner (run r43), and the ECO stage moves the ready
register's clock buffers (run r44). The last top, r44, reads SIGNOFF FAIL with 25 checks passed: the
drop meets the limit on every net (VDD 1.66%, VSS 1.80%, VDD_CMP 1.70%) and the clocks check passes,
but setup misses by 125.5 ps on one odd group bus net that the router laid 56 um along the spine C
band on M2, 93 pins exceed the slew limit, and one M2 spacing violation stands beside tile 6. Hold is
met by 9.7 ps. Every own check passes on r44's final files but flat timing (setup -125.5 ps at SS
on the same path, hold -3.1 ps into tile 2 with the tile at SS and the top at FF).

Since r44 the RTL of the top has changed (fd95df0). The core reset synchronizer passes both edges of
`rst_n`, so the core reset is a `clk` register and `in_ready` and every output change only after
`clk` edges, and the ring node holds STATUS bit 2 high while bits 0 to 2 settle, so no read with bit 2
at 0 mixes old and new bits. The tile is unchanged and signed off again with the new testbench (run
r45). The top with the new RTL was routed and taken through its ECO in r45. Its `signoff` run
passes crossings, equivalence, the bench and gate-level simulation, and setup, but misses hold inside
the top by 12.5 ps at FF and leaves 43 slew misses and 4 M2 spacing violations at tile 4; it reads
SIGNOFF OPEN with 26 checks passed, and the own checks pass but the timing scripts, which were not
finished. r45's spacing violations came from vias on M3 wires that the router ran inside the tiles'
side margins, which the tiles' abstract leaves free; the floorplan now closes those margins on M2
and M3 (runs r46 and r47). r47's top routes clean and, on the flow's own report after its ECO, meets
setup by 9.56 ps at SS and hold by 14.71 ps at FF, with 70 pins over the slew limit. Its `signoff`
run reads SIGNOFF OPEN with 28 checks passed, slack, routing, drc, lvs, clocks, ir, crossings,
equiv, bench and gatesim among them, and electrical open on the slew misses alone. Every own check
has run on r47's final files, and all pass but flat timing (setup -19.6 ps at SS on `in_valid`,
-22.5 ps into tiles 1 and 3 with the tiles at FF, hold -12.6 ps into tiles 2 and 6 with the tiles at
SS). r47's slew misses lay on nets that the routing stage's second global route sent deep over the
tiles, since spine A's horizontal tracks are full. The top is now routed globally once, after the
tree, and repaired in the router's session, with incremental legalization, so that only the nets
that repair changes are routed again and the detailed route follows the routes that repair judged
(runs r48 and r49). r49 routes clean and, on the flow's report after its ECO, leaves 5 pins over the
slew limit (worst 361.4 ps), meets setup by 0.12 ps and hold by 16.68 ps. Its `signoff` run passes slack, routing, lvs, clocks, ir and the rest, and leaves electrical open on 5 slew pins at SS (1 at TT and FF, worst 361.4 ps); drc passes too, and it reads SIGNOFF OPEN with 28 checks passed. The own checks pass on r49's final files but the timing scripts, which were not finished when this was written.
These misses stand in `signoff/pending`, and the runs in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload`, r10 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass`, r10 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile +8.8 ps setup (SS), +1.6 ps hold (FF) after extraction; top on tile views with wires -125.5 ps setup (SS), +9.7 ps hold (FF) after extraction and the ECO (r41 +0.17 and +6.9 ps, r42 -2.35 and -11.0 ps); top on the present RTL r47 +9.56 ps setup, +14.71 ps hold (flow's report after the ECO), r49 +0.12 ps setup and +16.68 ps hold (flow's report after the ECO; `signoff` slack passes); flat across both levels -125.5 ps setup at SS, boundary paths into tiles 1 and 3 -104.6 ps, -3.1 ps hold into tile 2 with the tile at SS and the top at FF | r10, r41, r42, r44, r47, r49 |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops; 31,301 placed with the tree and repair | r10 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 58.6% placed, 63.4% routed | r10 |
| Top-logic utilization | 56% | spine A 50.3%, spine C band 54.7%, control strip 52.5% (placed) | own utilization check, r44 |
| Top global route | no overflow | met: 0 overflow on the placed top with the tile typed PAD for the global router, every cut at or under 56% | r16 |
| SLVT share | at most 25% of cells | 0.2% of the tile, 0.7% of both levels | own SLVT count, r44 |
| Static IR drop | tile 0.5%, top 1.9% | tile 0.31% (2.18 mV on VDD_CMP); top VDD 1.66%, VSS 1.80%, VDD_CMP 1.70% (r43 and r44; r41 and r42 1.98% and 1.99% on VDD) | r10, r43, r44 |
| Clamps | every tile-to-top net clamped | passes on the routed top's netlist (4,144 clamps) | own clamp check, r42, r44 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the routed top's netlist with the routed tile (8 of 8) | own power-off simulation, r42, r44 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, also from a clean clone and with the testbench of the present RTL; top (RTL before fd95df0): SIGNOFF FAIL, 25 checks pass, slack fails, slew and routing open; ir passes but fails on a pending row that matched nothing; top on the present RTL (r45): SIGNOFF OPEN, 26 checks pass, slack (hold), electrical and routing open; r47: SIGNOFF OPEN, 28 checks pass (slack, routing and drc among them), electrical open (70 slew pins at SS); r49: electrical open (5 slew pins at SS, 1 at TT and FF), slack, routing, lvs and every other finished check pass, drc passes: SIGNOFF OPEN with 28 checks passed | r10, r42, r44, r45, r47, r49 |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, which is frozen with the outline, the self-checking testbench with
coverage and mutants, the constraints of every mode, the power intent, synthesis, scan insertion, and
the tile from placement through its clock tree, routing, an ECO, GDS, hand-off views and a passing
sign-off run.

Open: a clean top. The last release run, r42, is `make -j2 signoff THREADS=8 ALLOW_CONGESTION=1`
from a clean clone of 577c833 with an empty build folder: it rebuilt both levels to GDS in 4 hours
and 4 minutes, signed off the tile again, read SIGNOFF FAIL at the top (slack failed; routing, ir and
electrical open) and ran every own check. r43 and r44 took the later placement and ECO changes from
r41's global placement in the checkout's own build folder, so they are not release runs.

Since the release run r29, the top has changed in these ways (runs r31 to r44):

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
  the tiles (run r40);
- after r40: the grid leaves the stripe pair nearest the notch's west edge out of spine C, the clamp
  enable's upper tree levels are split by location, the odd group bus's spine A repeater in the
  driver's column hangs on the driver's net, and tile 5's clock branch crosses first and runs along
  the spine C band (run r41);
- after r42: a block input repeater whose loads lie more than 55 um east of its pin stands halfway to
  them in the spine C band, and the others of the notch's west edge stand 6 um west of their pins,
  which takes them off the notch corner (run r43); the ECO stage moves the ready register's leaf
  buffer and its feed's buffer to a faster threshold voltage when the register lies within 3 ps of
  the port skew limit (run r44);
- fd95df0: both edges of `rst_n` are synchronized, `rst_n` is bounded to the synchronizer's first
  stage alone, and the ring node qualifies STATUS bit 2; the top was routed and taken through its ECO
  (run r45).
- 40e6aab: the floorplan closes the tiles' side margins on M2 and M3, from 18 nm outside the west
  edges (run r47, after r46's narrower strips at the west line ends left the same violations).
- 1775734 and d8fe1ec: the repair stage routes the top globally after the tree and repairs it in the
  router's session, legalizing only the cells that repair adds or resizes, and the routing stage
  detailed-routes on its guides without a second global route (runs r48 and r49).

What stays open at the top: sign-off on the present RTL and flow. r49 leaves, on the flow's report
after its ECO, 5 pins over the slew limit at SS, group bus repeater and output stage gate inputs
whose routed wires run over the tiles (r47 70 pins, r48 53), and meets setup by only 0.12 ps.
Flat timing, last run on r47, misses setup at SS by 19.6 ps on an input port path whose budget
counts from a tile register, and with the levels at different corners by 22.5 ps (setup) and
12.6 ps (hold) at tile pins. No release run has been made since r42. Setup and hold moved by tens of
ps from one run to the next while the routing stage routed every net globally again after repair
(setup r36 +0.014 ps, r37 -40.4 ps, r41 +0.17 ps, r42 -2.35 ps and hold -11.0 ps, r44 -125.5 ps,
r45 hold -12.5 ps, r47 +9.56 ps); in r49, whose repair stage routes again only the nets that repair
changes, the extracted top before the ECO read setup -38.0 ps against -6.15 ps on the repaired
global route, and hold +16.68 ps against +2.68 ps.

## Tools

The project needs `signoff`, the sign-off command installed on this machine, which judges every
level. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys
with its built-in slang frontend, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

    make ci            # the test command: model tests, bench and mutants at both levels,
                       # the STATUS crossing bench, the tile through global placement,
                       # early sign-off runs, floorplan check
    make synth         # both levels through ORFS synthesis
    make place-tile    # the tile through global placement
    make groute-top    # the top through global route on the tile's views
    make final-tile    # the tile through clock tree, routing, ECO and GDS
    make views-tile    # the routed tile's abstract and timing views, one corner a session,
                       # from its extracted wires
    make route-top     # the top through clock tree, global route and repair on it in one
                       # session (which routes the changed nets again), and detailed route
    make correlate-rc-top RC_RUN=<run>   # fit the top's layer resistance and capacitance
                       # (flow/pnr/top/layer_rc.tcl) to a routed top's extracted wires
    make route-eco-top # metal ECO on the routed top: slew, setup and hold repair on the extracted
                       # parasitics, and the marked and changed nets routed again (not yet in use;
                       # TOP_METAL_ECO_REPAIR lists the repairs, runs r41 and r46)
    make eco-top       # threshold voltage swaps on the routed top for slew and setup
                       # (on the metal ECO's database with TOP_METAL_ECO=1)
    make final-top     # the top through its ECO and GDS
    make images-top-routed IMAGE_STAGE=final   # the routed top's picture and router markers
    make signoff       # every level, then the project's own checks (verify/)

`.ci/run` installs pytest and calls `make ci`. Build results go to `build/`. Layout stages take
`THREADS` (default 4). The recorded layouts were built with `THREADS=8`, and the detailed router
repeats exactly only at a fixed thread count. The floorplan's global route ends with no overflow,
but the repair stage's global route after the tree still leaves some (15 in run r48),
so that stage needs `ALLOW_CONGESTION=1` to route through it, and `make signoff` needs it too,
because the repair stage's stamp holds the setting. `ROUTE_ITERATIONS` (40 by default) is the
detailed router's last iteration. The top runs r33, r34 and r37 ran all 40, in 56, 88 and 74 minutes;
r36 routed clean after 13 iterations, in about 60 minutes.

The metal ECO stage (`flow/pnr/top/route_eco.tcl`) is left out of `make final-top` and `make
signoff` unless `TOP_METAL_ECO=1` is given; `TOP_METAL_ECO_REPAIR` lists its repairs (slew, setup
and hold, all three by default). In its trials, on the routed tile its detailed
route stopped with DRT-1231 (a pin with no access point) on nets that it had not touched and then
left 959 violations; on r30's routed top it changed 783 cells and read 21,108 violations at 90% of
its first iteration and was stopped; on r41's it repaired slew alone, routed, and left 81 pins over the limit after the
threshold voltage ECO, where r41 left 75; and on r45's (slew and hold, run r46) it stopped with
DRT-1231 after its first iteration, 70 minutes in at 3 threads. It now keeps a free site on each
side of every cell that it adds or resizes; that has not been run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review table |
| `model/` | Python reference model, decoder, vector generator and their tests |
| `rtl/` | SystemVerilog of both levels and the cell wrappers |
| `tb/` | top-level testbench and its description |
| `constraints/` | SDC by level and mode, and the power intent (UPF) |
| `flow/` | synthesis settings, place-and-route stages, scan scripts, floorplan check |
| `verify/` | flat timing, clock levels, IR maps, clamp and UPF checks, scan shift, reset and power-off simulations, STATUS crossing bench, SLVT and utilization |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table and run records |
| `tests/cases/` | vectors and the bad inputs that the own checks must fail on |
