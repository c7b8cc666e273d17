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
run bank-33, run signoff-10). The top `llc_slice` passes LVS, DRC on the
sign-off's draws of windows, routing, setup and hold at every corner and
the fanout limit, and stays open on the two items that `signoff/pending`
lists as faults of the sign-off command (rows starting with `tool:`): the
slew at 101 of the 2,130 far-bank lane ends, which its extraction models
with all of a lane's coupling at its far end (the flow's extraction gives
243.5 ps worst, `make check-lanes`), and the IR drop at the node where it
draws each bank's current (7.22% VDD; with the banks' current spread along
their pins, the IR-drop sum gives 2.06%). Both stay after the ECO. Three
findings of the review of release 1.0 also stay open as pending rows of
the project: the lanes' crosstalk (`make check-lanes-xtalk`, `make
check-lane-noise` and `make check-lane-windows` fail, the last on the
`rst_n` lanes of banks 0 and 3, whose glitch reaches their receivers' hold
window on this layout; see *Integrating the LLC slice*, Signal integrity),
the share of DRC windows that the sign-off's draws have checked, and the
mutants that neither a test nor a proof settles.

**Release 1.0.2** is the commit tagged `v1.0.2`, be91ffa. It changes the
reset of the error-record FIFO: each side now takes it from a register of
its own clock and clears what the other side reads only once it has seen
that side in reset, which moves the fall of `ras_err_valid` to the fourth
`ras_clk` edge after a reset and asks for each reset to be held for eight
cycles of the slower clock (*Interface of the LLC slice*, Resets; run
record top-48). The top was laid out again from synthesis on that RTL
(run top-48) and took the kit-update ECO again; the bank is unchanged. The
bank's ECO configuration now holds the outputs to 20 fF like its pre-ECO
configuration, and the interface, the plan and the models page were
corrected where they were false of the design. The release run
signoff-10, `make signoff` from a clean checkout of be91ffa, gave the
verdicts stated here and every figure of the table below that it produces
(run record signoff-10). Its own checks fail on the lanes' doubled slew and
glitch and on the glitch timing of two `rst_n` lanes, which stay open, so
the make exits non-zero. Release 1.0.1 (tag `v1.0.1`, run signoff-09) had
the same sign-off verdicts on the previous top layout. A lane plan with a
shield beside every lane over the near banks was tried on the
layout of release 1.0.1 and is in no release (run record lanes-02; its
commits, kept as `runs/lanes-02.patch`, apply at commit a0da3b1 and are
outside the build and CI): on the flow's extraction its layouts left 1 to
5 lane ends over 320 ps with the lanes' coupling doubled and 1 to 11 lanes
with a glitch over 25% of VDD (111 and 2,009 on the layout of release
1.0.1). The plan needs its own sign-off of all four configurations and a
release run.

![slice layout](doc/figures/llc_slice.png)

**RTL freeze:** commit 4c238ad. Synthesis gave the bank 14,909 cells and
the top 23,548 as the sign-off counts them, and gives 15,135 and 23,772
with the fanout limit of release 1.0.1. The bank's die is 203.904 x
140.940 um (28,738 um2, goal at most 28,800), and the top's 1,096.52 x
164.70 um (6.66:1). See `runs/rtl-freeze.rst`; an RTL change now needs a
reason from a report, a review finding or a failing test. The error FIFO's
reset changed after the freeze, for the fault that run record top-48 gives,
and the top then synthesized to 24,033 cells.

## Targets and results

Figures from the sign-off command name its run (`runs/signoff-*.rst`, with
excerpts in `signoff/excerpts/`); layout figures name their run in `runs/`
(table `runs/runs.csv`, records `runs/*.rst`). Pre-ECO is the closed
layout before the kit update, ECO the handed-off layout after it.

| Target (specification) | Limit | Pre-ECO | ECO | Run |
|---|---|---|---|---|
| read throughput, hits spread over banks | at least 57.6 GB/s | 57.61 GB/s | 57.61 GB/s | sign-off bench, signoff-10 |
| hit latency, request to beat | at most 8 cycles | 8 cycles | 8 cycles | sign-off bench, signoff-10 |
| line and branch coverage | 90% each | top 99.2% and 97.5%; bank passes its 90% items | the same RTL | sign-off coverage, signoff-10 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | default draw: top 29 of 30 / 18 of 20, bank 28 / 18; `--seed 2`: top 30 / 19, bank 29 / 17 (bank draw of mutants-02, same RTL); every survivor but top 93 and bank 12 proved equal (`make prove-mutants`), those two in `signoff/pending` | the same RTL | sign-off mutants, signoff-10; top `--seed 2` and the proofs on be91ffa's RTL; mutants-02 |
| top cells (ceiling 45,000 synthesized) | at most 45,000 | 24,033 | 24,033 | signoff-10 |
| bank cells (ceiling 72,000 synthesized) | at most 72,000 | 15,135 | 15,135 | signoff-10 |
| bank die area (goal) | at most 28,800 um2 | 28,738 um2 | unchanged | signoff-10 |
| top die area (goal) | at most 181,000 um2 | 180,598 um2 | unchanged | signoff-10 |
| bank starting utilization | 53% | 53.0% of 28,474 um2 | unchanged | own check, signoff-10 |
| detailed route violations | 0 | bank 0, top 0 | bank 0, top 0 | bank-33, top-48, their ECOs |
| setup / hold, all corners | 0 ps | bank +59.7 / +7.7 ps, top +57.5 / +11.3 ps | bank +56.9 / +9.5 ps, top +45.9 / +14.0 ps | sign-off slack, signoff-10 |
| setup slack of the tag check cone at SS | at least 56 ps | 79.0 ps (kit update's extraction of the pre-ECO layout) | 79.0 ps (ECO's extraction with the kit update) | ECO log of signoff-10 |
| slew, capacitance, fanout | within Liberty; fanout 32 (SDC) | bank passes; top: fanout and capacitance pass, 101 lane ends over in slew at SS, 0.362 ns (`tool:` row), 243.5 ps by `make check-lanes` | bank passes; top 109 lane ends, 0.390 ns (`tool:` row) | sign-off electrical, signoff-10 |
| crosstalk on the far-bank lanes | no limit in the specification; own checks | setup with the coupling doubled +95.5 ps, hold without it +7.7 ps; doubled slew: 117 lane ends over 320 ps (380.0 ps); glitch: 2,011 of 2,130 lanes over 25% of VDD (55.0%); glitch timing fails: the glitches on the `rst_n` lanes of banks 0 and 3 reach their hold window at FF (-143.2 ps), and the `scan_en` lanes are not judged; every other lane clear by 69.1 ps (setup) | setup +68.9 ps, hold +9.5 ps; glitch 2,015 lanes (55.5%) | own crosstalk checks, signoff-10 |
| SLVT share of cells | at most 28% a level | bank 1.2%, top 1.6% | bank 1.2%, top 1.6% | own check on the signoff-10 netlists |
| banned cells of the kit update | none | top 5 (2 SLVT XOR2x1, 1 XOR2x2, 1 XNOR2x1, 1 XNOR2x2) | 0 at both levels | ECO log and `make check-banned`, signoff-10 |
| macro placement, pins, outline | unchanged by the ECO | | unchanged | sign-off frozen, `make check-macros`, signoff-10 |
| scan chains, every one shifts | at most 1,000 flops | 32 chains (the top's 11 of 792 or 793 flops and one of 49 on `ras_clk`, the banks' 20 of 936 to 941), 27,549 flops; all shift | all shift | own scan check on the signoff-10 netlists |
| static IR drop, bank 1%, top 2%, sum 3% | per rail | bank 0.29% / 0.34%; top 7.22% / 4.55% at the banks' nodes (`tool:` row); sum 2.06% / 1.44% | 7.22% / 4.56% at the banks' nodes (`tool:` row); sum as pre-ECO | sign-off ir and own IR-drop sum, signoff-10 |
| skew across the hierarchy | 100 ps | 63.1 ps SS, 66.9 TT, 72.7 FF; flat setup and hold met | 68.5 ps SS, 70.2 TT, 75.8 FF; flat setup and hold met | own flat timing, signoff-10 |
| DRC windows checked by the sign-off's draws | every window | bank 125 of 315 (39.7%, 7 draws on the same layout); top 717 of 1,870 (38.3%, 3 draws on this layout); no marker | bank 125 of 315 (39.7%, 7 draws); top 717 of 1,870 (38.3%, 3 draws); no marker | sign-off drc, `make drc-draws`; drc-01, drc-02 (bank), signoff-10 and drc-03 (top) |
| sign-off at each level | SIGNOFF PASS | bank PASS; top open (two `tool:` rows) | bank PASS; top open (two `tool:` rows) | signoff-10 |

`make signoff` rebuilds both levels from a clean checkout to GDS, applies
the ECO (`eco/`), writes the hand-off, runs the sign-off command on the
pre-ECO and the ECO configurations of the bank and the top, and then the
project's own checks (flat timing, scan shift at both levels, the
four-state reset, the SLVT share before and after the ECO, the bank's
starting utilization, the IR-drop sum, the lanes' slew, the lanes'
crosstalk in flat timing, slew and glitch, the glitches' timing
windows, banned cells and macro placement). Its parts are targets of their own: `make signoff-bank`,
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
| `make check-lanes-xtalk`, `make check-lane-noise`, `scripts/check_crosstalk.sh` | the lanes' slew with their coupling doubled, their glitch in ngspice, flat timing with their coupling doubled and removed |
| `make check-lane-windows` | each lane's glitch over the noise margin against its receiver's setup and hold requirements (`LANE_WINDOWS_TOP` for another layout) |
| `make drc-draws DRC_CONFIG=... DRC_SEEDS=...` | further draws of the sign-off's DRC windows on a finished layout, and the map of the windows checked |
| `python3 scripts/check_fifo_reset.py` | that every register of the error FIFO takes its reset from a register of its own clock (also in `tests/run_check_cases.sh`, with the previous reset as its failing case) |
| `make prove-mutants` | the proofs that the listed surviving mutants change no output under the slice's rules |
| `make check-ir-sum` | the top's own drop analysis with the banks' power spread over their pins, added to the bank's sign-off drop (`IR_BANKS=lumped` or `none` with `make ir-top` for the other cases) |
| `python3 model/dected.py --self-test`, `model/secded.py`, `model/slice_ref.py` | reference models |

Open items stand in `signoff/pending`, each with its figure; the bench's surviving mutants are listed there too.
