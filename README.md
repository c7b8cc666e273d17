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
run bank-33, run signoff-11). The top `llc_slice` passes LVS, DRC on the
sign-off's draws of windows, routing, setup and hold at every corner and
the fanout limit, and stays open on the two items that `signoff/pending`
lists as faults of the sign-off command (rows starting with `tool:`): the
slew at 89 of the 2,130 far-bank lane ends, which its extraction models
with all of a lane's coupling at its far end (the flow's extraction gives
210.6 ps worst, `make check-lanes`), and the IR drop at the node where it
draws each bank's current (7.22% VDD; with the banks' current spread along
their pins, the IR-drop sum gives 2.06%). Both stay after the ECO. Three
findings of the review of release 1.0 also stay open as pending rows of
the project: the lanes' crosstalk (`make check-lanes-xtalk` and `make
check-lane-noise` fail on the lanes' doubled slew and glitch, and `make
check-lane-windows` on the two `scan_en` lanes, which it cannot judge;
see *Integrating the LLC slice*, Signal integrity), the share of DRC
windows that the sign-off's draws have checked, and the mutants that
neither a test nor a proof settles.

**Release 1.0.3** is the commit tagged `v1.0.3`. It lays the top
out again so that crosstalk keeps off the far banks' `rst_n` lanes: each
has two empty lane places on each side and a spacing rule that keeps every
other wire five M6 tracks away, and every lane is driven and received by
a BUFx24 in place of a BUFx12f (run record top-49). On the layout of
release 1.0.2 the glitch on the `rst_n` lanes of banks 0 and 3 reached the
banks' hold window. Now neither `rst_n` lane couples to any net in the
flow's extraction, every functional lane's glitch clears its receiver's
capture windows (by 66.7 ps for hold at FF), and the lanes' doubled slew
(111 lane ends over 320 ps, 358.5 ps) and glitch (1,996 lanes over 25% of
VDD, 53.6%) are no worse than on release 1.0.1 (111, 374.8 ps; 2,009,
54.9%). The RTL and the bank are unchanged. The release run signoff-11,
`make signoff` from a clean checkout of 6664cd1, gave the verdicts stated
here and every figure of the table below that it produces (run record
signoff-11); the commits from there to the tag change documents, run
records and the hand-off notes only. Its own checks fail on the lanes' doubled slew and glitch and
on the two `scan_en` lanes of the windows check, which stay open, so the
make exits non-zero. Release 1.0.2 (tag `v1.0.2`, run signoff-10) changed
the error FIFO's reset (*Interface of the LLC slice*, Resets; run record
top-48), and release 1.0.1 (tag `v1.0.1`, run signoff-09) had the same
sign-off verdicts on earlier top layouts. A lane plan with a shield beside
every lane over the near banks was tried on the layout of release 1.0.1
and is in no release (run record lanes-02; its commits, kept as
`runs/lanes-02.patch`, apply at commit a0da3b1 and are outside the build
and CI): on the flow's extraction its layouts left 1 to 5 lane ends over
320 ps with the lanes' coupling doubled and 1 to 11 lanes with a glitch
over 25% of VDD. The plan needs its own sign-off of all four
configurations and a release run.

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
| read throughput, hits spread over banks | at least 57.6 GB/s | 57.61 GB/s | 57.61 GB/s | sign-off bench, signoff-11 |
| hit latency, request to beat | at most 8 cycles | 8 cycles | 8 cycles | sign-off bench, signoff-11 |
| line and branch coverage | 90% each | top 99.2% and 97.5%; bank passes its 90% items | the same RTL | sign-off coverage, signoff-11 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | default draw: top 28 of 30 / 18 of 20, bank 28 / 18; `--seed 2`: top 30 / 19, bank 29 / 17 (bank draw of mutants-02, same RTL); top 19 and 93 and bank 12 neither tested nor proved, in `signoff/pending`; every other survivor proved equal (`make prove-mutants`) | the same RTL | sign-off mutants, signoff-10 and signoff-11 (same RTL, same survivors); top `--seed 2` and the proofs on be91ffa's RTL; mutants-02 |
| top cells (ceiling 45,000 synthesized) | at most 45,000 | 24,033 | 24,033 | signoff-11 |
| bank cells (ceiling 72,000 synthesized) | at most 72,000 | 15,135 | 15,135 | signoff-11 |
| bank die area (goal) | at most 28,800 um2 | 28,738 um2 | unchanged | signoff-11 |
| top die area (goal) | at most 181,000 um2 | 180,598 um2 | unchanged | signoff-11 |
| bank starting utilization | 53% | 53.0% of 28,474 um2 | unchanged | own check, signoff-11 |
| detailed route violations | 0 | bank 0, top 0 | bank 0, top 0 | bank-33, top-49, their ECOs |
| setup / hold, all corners | 0 ps | bank +59.7 / +7.7 ps, top +81.0 / +15.0 ps | bank +56.9 / +9.5 ps, top +74.9 / +17.0 ps | sign-off slack, signoff-11 |
| setup slack of the tag check cone at SS | at least 56 ps | 130.8 ps (kit update's extraction of the pre-ECO layout) | 130.8 ps (ECO's extraction with the kit update) | ECO log of signoff-11 |
| slew, capacitance, fanout | within Liberty; fanout 32 (SDC) | bank passes; top: fanout and capacitance pass, 89 lane ends over in slew at SS, 0.362 ns (`tool:` row), 210.6 ps by `make check-lanes` | bank passes; top 108 lane ends, 0.389 ns (`tool:` row) | sign-off electrical, signoff-11 |
| crosstalk on the far-bank lanes | no limit in the specification; own checks | setup with the coupling doubled +94.8 ps, hold without it +7.7 ps; doubled slew: 111 lane ends over 320 ps (358.5 ps); glitch: 1,996 of 2,130 lanes over 25% of VDD (53.6%); glitch timing: every functional lane clear by 102.2 ps (setup) and 66.7 ps (hold), no glitch on the `rst_n` lanes, the `scan_en` lanes not judged | setup +68.9 ps, hold +9.5 ps; glitch 2,004 lanes (54.0%) | own crosstalk checks, signoff-11 |
| SLVT share of cells | at most 28% a level | bank 1.2%, top 2.2% | bank 1.2%, top 2.2% | own check on the signoff-11 netlists |
| banned cells of the kit update | none | top 4 (2 SLVT XOR2x2, 2 XNOR2x2) | 0 at both levels | ECO log and `make check-banned`, signoff-11 |
| macro placement, pins, outline | unchanged by the ECO | | unchanged | sign-off frozen, `make check-macros`, signoff-11 |
| scan chains, every one shifts | at most 1,000 flops | 32 chains (the top's 11 of 792 or 793 flops and one of 49 on `ras_clk`, the banks' 20 of 936 to 941), 27,549 flops; all shift | all shift | own scan check on the signoff-11 netlists |
| static IR drop, bank 1%, top 2%, sum 3% | per rail | bank 0.29% / 0.34%; top 7.22% / 4.55% at the banks' nodes (`tool:` row); sum 2.06% / 1.33% | 7.22% / 4.56% at the banks' nodes (`tool:` row); sum as pre-ECO | sign-off ir and own IR-drop sum, signoff-11 |
| skew across the hierarchy | 100 ps | 73.5 ps SS, 76.6 TT, 81.5 FF; flat setup and hold met | 79.7 ps SS, 80.2 TT, 85.0 FF; flat setup and hold met | own flat timing, signoff-11 |
| DRC windows checked by the sign-off's draws | every window | bank 125 of 315 (39.7%, 7 draws on the same layout); top 706 of 1,870 (37.8%, 3 draws on this layout); no marker | bank 125 of 315 (39.7%, 7 draws); top 706 of 1,870 (37.8%, 3 draws); no marker | sign-off drc, `make drc-draws`; drc-01, drc-02 (bank), signoff-11 and drc-04 (top) |
| sign-off at each level | SIGNOFF PASS | bank PASS; top open (two `tool:` rows) | bank PASS; top open (two `tool:` rows) | signoff-11 |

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
