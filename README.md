# LLC slice

One 128 KiB slice of a server processor's shared last-level cache, for
ASAP7 at 900 MHz. It holds 2,048 lines of 64 bytes in 256 sets of eight ways,
with tags under a (64,51) DEC-TED code and data under eight (72,64) SECDED
codewords a line. Hits are speculative: the line leaves uncorrected eight
cycles after the request, and a nonzero syndrome squashes the beat one cycle
later and replays the request on a corrected path. The block is one top
level, `llc_slice`, with eight tag macros and a register file, and four
copies of one hardened data bank, `llc_bank`, each with ten SRAM macros.

**Status: not signed off.** The data bank `llc_bank` is signed off: its
sign-off gives SIGNOFF PASS before and after the kit-update ECO (layout of
run bank-32). The top `llc_slice` passes LVS, DRC, routing, setup and hold
at every corner and every own check, flat timing with a skew of 68.7 ps at
SS included (run top-44). It stays open on two items that
`signoff/pending` lists as faults of the sign-off command (rows starting
with `tool:`): the slew at 97 of the 2,130 ends of the far-bank lanes,
which its extraction models with all of a lane's coupling at its far end
(0.367 ns against 0.32 ns; the flow's extraction gives 213.2 ps, `make
check-lanes`), and the IR drop at the node where it draws each bank's
current (7.22% VDD; with the banks' current spread along their pins, the
IR-drop sum gives 2.20%). Both stay after the ECO. The pre-ECO closure is
recorded in `runs/closure.rst`.

**Release 1.0** is commit d04c6f9, tagged `v1.0`: `make signoff` from a
clean checkout of it (run signoff-08, `runs/signoff-08.rst`) rebuilt the
four final DEFs identical to the trial runs', gave SIGNOFF PASS for
`llc_bank` and `llc_bank-eco` and SIGNOFF OPEN on the two `tool:` rows for
`llc_slice` and `llc_slice-eco`, and passed every own check. Every figure
of the table below matched that run. Its state is therefore: bank signed
off, top not signed off, with the two open rows listed. Later commits add
the bench run `write_buffer` and the mutant proofs of run record
mutants-01, which change the bench and no layout.

![slice layout](doc/figures/llc_slice.png)

**RTL freeze:** commit 4c238ad. Synthesis gives the bank 14,909 cells and
the top 23,548 as the sign-off counts them. The bank's die is 203.904 x
140.940 um (28,738 um2, goal at most 28,800), and the top's 1,096.52 x
164.70 um (6.66:1). See `runs/rtl-freeze.rst`; an RTL change now needs a
reason from a report, a review finding or a failing test.

## Targets and results

Figures from the sign-off command name its run (`runs/signoff-*.rst`, with
excerpts in `signoff/excerpts/`); layout figures name their run in `runs/`
(table `runs/runs.csv`, records `runs/*.rst`). Pre-ECO is the closed
layout before the kit update, ECO the handed-off layout after it.

| Target (specification) | Limit | Pre-ECO | ECO | Run |
|---|---|---|---|---|
| read throughput, hits spread over banks | at least 57.6 GB/s | 57.61 GB/s | 57.61 GB/s | sign-off bench, signoff-08 |
| hit latency, request to beat | at most 8 cycles | 8 cycles | 8 cycles | sign-off bench, signoff-08 |
| line and branch coverage | 90% each | top 99.1% and 97.8%; bank passes its 90% items | the same RTL | sign-off coverage, signoff-08 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 27 of 30 / 18 of 20 by its own bench, bank 26 / 18 at v1.0 and 28 / 18 with `write_buffer`; survivors in `signoff/pending` | the same RTL | sign-off mutants, signoff-08; mutants-01 |
| top cells (ceiling 45,000 synthesized) | at most 45,000 | 23,548 | 23,548 | signoff-08 |
| bank cells (ceiling 72,000 synthesized) | at most 72,000 | 14,909 | 14,909 | signoff-08 |
| bank die area (goal) | at most 28,800 um2 | 28,738 um2 | unchanged | signoff-08 |
| bank starting utilization | 53% | 52.9% of 28,474 um2 | unchanged | own check, signoff-08 |
| detailed route violations | 0 | bank 0, top 0 | bank 0, top 0 | bank-32, top-44, their ECOs |
| setup / hold, all corners | 0 ps | bank +42.8 / +7.7 ps, top +27.0 / +12.4 ps | bank +41.8 / +8.1 ps, top +13.6 / +15.5 ps | sign-off slack, signoff-08; the top's worst setup is the scan inputs' port budget into the banks |
| setup slack of the tag check cone at SS | at least 56 ps | 147.3 ps (flow's extraction) | 132.9 ps (ECO's extraction with the kit update) | top-44 and its ECO, eco log |
| slew, capacitance, fanout | within Liberty | bank passes; top: 97 lane ends over at SS, 0.367 ns (`tool:` row), 213.2 ps by `make check-lanes` | bank passes; top 108 lane ends, 0.395 ns (`tool:` row) | sign-off electrical, signoff-08 |
| SLVT share of cells | at most 28% a level | bank 0.8%, top 3.0% | bank 0.8%, top 2.9% | own check on the signoff-08 netlists |
| banned cells of the kit update | none | top 13 (11 SLVT XOR, 2 SLVT XNOR) | 0 at both levels | `make check-banned`, signoff-08 |
| macro placement, pins, outline | unchanged by the ECO | | unchanged | sign-off frozen, `make check-macros`, signoff-08 |
| scan chains, every one shifts | at most 1,000 flops | 32 chains (the top's 11 of 791 or 792 flops and one of 42 on `ras_clk`, the banks' 20 of 936 to 941), 27,534 flops; all shift | all shift | own scan check on the signoff-08 netlists |
| static IR drop, bank 1%, top 2%, sum 3% | per rail | bank 0.31% / 0.31%; top 1.89% / 0.94% away from the banks' nodes, 7.22% / 4.55% at them (`tool:` row); sum 2.20% / 1.31% | 7.22% / 4.56% at the banks' nodes (`tool:` row); sum as pre-ECO | sign-off ir and own IR-drop sum, signoff-08 |
| skew across the hierarchy | 100 ps | 68.7 ps SS, 74.1 TT, 78.9 FF; flat setup and hold met | 73.6 ps SS, 78.1 TT, 82.5 FF; flat setup and hold met | own flat timing, signoff-08 |
| sign-off at each level | SIGNOFF PASS | bank PASS; top open (two `tool:` rows) | bank PASS; top open (two `tool:` rows) | signoff-08 |

`make signoff` rebuilds both levels from a clean checkout to GDS, applies
the ECO (`eco/`), writes the hand-off, runs the sign-off command on the
pre-ECO and the ECO configurations of the bank and the top, and then the
project's own checks (flat timing, scan shift at both levels, the
four-state reset, the SLVT share before and after the ECO, the bank's
starting utilization, the IR-drop sum, the lanes' slew, banned cells and
macro placement). Its parts are targets of their own: `make signoff-bank`,
`make signoff-top`, `make signoff-bank-eco`, `make signoff-top-eco` and
`make own-checks`. Flat timing and scan shift judge both the pre-ECO and the ECO'd levels. The project's
own checks stand beside the sign-off command only where it judges nothing
itself, or where a `tool:` row says that it stands in.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the design plan: organization, pipeline, sizes, clocks, power, test, floorplan |
| `doc/interface.rst` | ports, formats, requests and every case where requests meet |
| `doc/floorplan.rst` | derivation of the outlines, channels, pins and power grid |
| `doc/models.rst` | the Murphi protocol models and what they found |
| `doc/design_review.rst` | review findings with fixes and covering tests |
| `doc/integration.rst` | what the chip team needs to place and connect a slice |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building and testing

The test command, which CI runs, is `bash .ci/run`. It needs the sign-off
command `signoff` (the project's sign-off), Verilator, OpenROAD and the
synthesis, layout and equivalence tools named in `tools/README.rst`, and the
ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | specification checks and bench at both levels, bank flow through global placement, equivalence, early sign-off, floorplan check |
| `make model` | the Murphi models (needs Debian's `rumur`); outside CI |
| `make place-bank`, `make place-top` | synthesis and layout of each level through global placement |
| `make bank-final`, `make top-final` | each level from its RTL to the final DEF, GDS and views |
| `make kit` | the run-time copy of the updated kit in `build/kit` (see `doc/kit_update.rst`) |
| `make eco-bank`, `make eco-top` | the kit-update ECO of each level on its closed layout |
| `make handoff` | the hand-off views of the ECO'd design of both levels in `build/handoff` (see `doc/integration.rst`) |
| `make signoff` | both levels to GDS and through the ECO, the four sign-off runs, and the project's own checks |
| `make signoff-bank`, `make signoff-top`, `make signoff-bank-eco`, `make signoff-top-eco`, `make own-checks` | the parts of `make signoff`, one at a time (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`) |
| `make check-lanes`, `make check-banned`, `make check-macros` | the far-bank lanes' slew, banned cells after the ECO, macro placement against the pre-ECO layout |
| `make check-ir-sum` | the top's own drop analysis with the banks' power spread over their pins, added to the bank's sign-off drop (`IR_BANKS=lumped` or `none` with `make ir-top` for the other cases) |
| `python3 model/dected.py --self-test`, `model/secded.py`, `model/slice_ref.py` | reference models |

Open items stand in `signoff/pending`, each with its figure; the bench's surviving mutants are listed there too.
