# Mimetite-DCC

Mimetite-DCC is the lossless 4x MSAA color delta encoder of a GPU render back-end. It takes one
128-byte block (4x2 pixels, four RGBA8 samples each) per cycle from the color cache, codes it into one
to four 32-byte sectors and passes it to the L2 crossbar at a fixed latency. It is built in ASAP7 for
1.06 GHz at SS, as eight hardened encoder tiles (`dcc_tile`) on the switchable rail VDD_CMP and an
always-on top (`dcc_top`) on VDD that feeds the tiles round robin, merges their results in order,
passes blocks through raw while compression is off and holds a register ring node.

![Placed top level on the L outline, run r05](runs/img/r05_top_floorplan.png)

The design is not signed off. Both levels are placed at full size. The tile meets its timing at
placement and routes globally without overflow (run r04). The top does not yet route globally
(131,086 overflow in run r05, down from 493,526 in r03), and its open items stand in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 block per cycle sustained | 1.000 blocks per cycle | bench `test=workload` at 9703388 |
| Latency | fixed, at most 28 cycles | 19 compressed, 3 bypassed | bench `test=workload` and `test=bypass` at 9703388 |
| Core clock at SS 0.63 V 100 C | 0.943 ns, 30 ps setup and 8 ps hold uncertainty | tile WNS +100 ps after placement; top -426 ps after placement | r04 (c48dd39), r05 (9703388) |
| Tile size | about 24,000 cells | 25,491 logic cells, 5,723 flops | r04 |
| Top size | about 20,000 cells | 13,802 logic cells, 3,192 flops (tiles as black boxes) | synthesis, r03 |
| Tile utilization | 58% | 59% | r04 |
| Top-logic utilization | 56% | 58.8% spine A, 52.1% spine C band (before the column pairs) | r03 |
| Top global route | no overflow | 131,086 overflow, not accepted | r05 |
| SLVT share | at most 25% of cells | 0% after synthesis | own SLVT count |
| Static IR drop | at most 3% at 1.25 times peak power | not run | |
| Clamps | every tile-to-top net clamped | passes on the synthesized top and on the placed top of r05 (4,144 clamps) | own clamp check, r05 |
| PD_CMP power-off | outputs match the model and never go unknown | passes on the synthesized netlists | own power-off simulation |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass; no full run yet | CI |

## Status

Closed: the specification, interface description and design review table (doc/), the reference
model, the RTL of both levels, the self-checking testbench with coverage and mutants, the constraints
of every mode, synthesis, scan insertion and the tile's placement and global route.

Open: the top's global route and placed timing (r05 gives the remaining causes), the tile's clock
tree skew of 218 ps and its unfinished first detailed route (r06), the top's clock tree and routing,
GDS, the hand-off views and every layout check of `signoff`. The flat timing
script, the opposite-rail timing runs, the IR maps and a complete `make signoff` have not been
written. The own checks have run on synthesized and placed netlists only, since no final netlist
exists yet.

## Tools

The project needs `signoff`, the sign-off command installed on this machine, which judges every
level. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys
with its built-in slang frontend, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

    make ci            # the test command: model tests, bench and mutants at both levels,
                       # the tile through global placement, early sign-off runs, floorplan check
    make synth         # both levels through ORFS synthesis
    make place-tile    # the tile through global placement
    make groute-top    # the top through global route on the tile abstract
    make final-tile    # the tile through clock tree, routing and GDS
    make signoff       # every level and the project's own checks (stages after global route missing)

`.ci/run` installs pytest and calls `make ci`. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review table |
| `model/` | Python reference model, decoder, vector generator and their tests |
| `rtl/` | SystemVerilog of both levels and the cell wrappers |
| `tb/` | top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, place-and-route stages, scan scripts, floorplan check |
| `verify/` | clamp check, scan shift, reset and power-off simulations, SLVT count |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table and run records |
| `tests/cases/` | vectors and the bad inputs that the own checks must fail on |
