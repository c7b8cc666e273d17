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
run bank-33). The top `llc_slice` passes LVS, DRC on the sign-off's draw of
windows, routing, setup and hold at every corner and the fanout limit, and
stays open on the two items that `signoff/pending` lists as faults of the
sign-off command (rows starting with `tool:`): the slew at 87 of the 2,130
ends of the far-bank lanes, which its extraction models with all of a
lane's coupling at its far end (0.368 ns against 0.32 ns; the flow's
extraction gives 213.3 ps, `make check-lanes`), and the IR drop at the node
where it draws each bank's current (7.22% VDD; with the banks' current
spread along their pins, the IR-drop sum gives 2.06%). Both stay after the
ECO. Three findings of the review of release 1.0 also stay open as pending
rows of the project: the lanes' crosstalk slew and glitch (`make
check-lanes-xtalk` and `make check-lane-noise` fail, and `make
check-lane-windows`, added after the release, cannot judge the two
`scan_en` lanes, see *Integrating the LLC slice*, Signal integrity), the share of DRC windows that the sign-off's
draws have checked, and the mutants that neither a test nor a proof
settles.

**Release 1.0.1** is the commit tagged `v1.0.1`. It takes the review of
release 1.0 (*Design review*, Review of release 1.0): the locked
outline goal, further draws of the sign-off's DRC windows, own checks of
the far-bank lanes' crosstalk, a fanout limit of 32 at both levels, which
rebuilt both layouts (runs bank-33 and top-45), and tests and proofs for
the survivors of a second mutant draw (run record mutants-02). The
release run signoff-09, `make signoff` from a clean checkout of the
tagged commit e78d51c, gave the verdicts stated here and every figure of
the table below that it produces (run record signoff-09). Its own checks
fail on the lanes' doubled slew and glitch, which stay open, so the make
exits non-zero. Release 1.0 (tag `v1.0`, run signoff-08) had the same
verdicts. After the tag, `make check-lane-windows` places each lane's
glitch against its receiver's capture window (run record lanes-01), and
further DRC draws ran on the release layouts (run record drc-02); these
change no design file and came after the release run. The lanes' glitch
checks now take a lane with one lane neighbour or none and fail on any
lane that they cannot model, which changes no verdict on the release
layout. A lane plan with a shield beside every lane over the near banks is
on trial and not in the release (run record lanes-02,
`runs/lanes-02.patch`): on the flow's extraction its layouts left 1 to 5
lane ends over 320 ps with the lanes' coupling doubled and 1 to 11 lanes
with a glitch over 25% of VDD (111 and 2,009 in the release), for 24 to 55
ps less setup slack at the top. The sign-off of one trial layout passed
LVS, the DRC draw and slack (setup +22.2 ps, hold +17.0 ps) and read one
lane end 1 ps over the slew limit (87 in the release). The plan needs its
own sign-off of all four configurations and a release run.

![slice layout](doc/figures/llc_slice.png)

**RTL freeze:** commit 4c238ad. Synthesis gave the bank 14,909 cells and
the top 23,548 as the sign-off counts them, and gives 15,135 and 23,772
with the fanout limit of release 1.0.1. The bank's die is 203.904 x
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
| read throughput, hits spread over banks | at least 57.6 GB/s | 57.61 GB/s | 57.61 GB/s | sign-off bench, signoff-09 |
| hit latency, request to beat | at most 8 cycles | 8 cycles | 8 cycles | sign-off bench, signoff-09 |
| line and branch coverage | 90% each | top 99.1% and 97.8%; bank passes its 90% items | the same RTL | sign-off coverage, signoff-09 |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | default draw: top 29 of 30 / 18 of 20, bank 28 / 18; `--seed 2`: top 30 / 19, bank 29 / 17; every survivor but top 93 and bank 12 proved equal (`make prove-mutants`), those two in `signoff/pending` | the same RTL | sign-off mutants, signoff-09; mutants-02 |
| top cells (ceiling 45,000 synthesized) | at most 45,000 | 23,772 | 23,772 | signoff-09 |
| bank cells (ceiling 72,000 synthesized) | at most 72,000 | 15,135 | 15,135 | signoff-09 |
| bank die area (goal) | at most 28,800 um2 | 28,738 um2 | unchanged | signoff-09 |
| top die area (goal) | at most 181,000 um2 | 180,598 um2 | unchanged | signoff-09 |
| bank starting utilization | 53% | 53.0% of 28,474 um2 | unchanged | own check, signoff-09 |
| detailed route violations | 0 | bank 0, top 0 | bank 0, top 0 | bank-33, top-45, their ECOs |
| setup / hold, all corners | 0 ps | bank +59.7 / +7.7 ps, top +40.6 / +14.6 ps | bank +56.9 / +9.5 ps, top +31.6 / +15.2 ps | sign-off slack, signoff-09 |
| setup slack of the tag check cone at SS | at least 56 ps | 159.3 ps (flow's extraction) | 149.0 ps (ECO's extraction with the kit update) | top-45 and its ECO, eco log |
| slew, capacitance, fanout | within Liberty; fanout 32 (SDC) | bank passes; top: fanout and capacitance pass, 87 lane ends over in slew at SS, 0.368 ns (`tool:` row), 213.3 ps by `make check-lanes` | bank passes; top 97 lane ends, 0.396 ns (`tool:` row) | sign-off electrical, signoff-09 |
| crosstalk on the far-bank lanes | no limit in the specification; own checks | setup with the coupling doubled +79.4 ps, hold without it +7.7 ps; doubled slew: 111 lane ends over 320 ps (374.8 ps); glitch: 2,009 of 2,122 lanes over 25% of VDD (54.9%); glitch timing: every functional lane's glitch clear of its capture window by 48.4 ps (setup) and 36.3 ps (hold), the two `scan_en` lanes not judged | setup +66.7 ps, hold +9.5 ps; glitch 2,012 lanes (55.3%) | own crosstalk checks, signoff-09; top-46; lanes-01 |
| SLVT share of cells | at most 28% a level | bank 1.2%, top 2.2% | bank 1.2%, top 2.1% | own check on the signoff-09 netlists |
| banned cells of the kit update | none | top 28 (19 SLVT XOR, 9 SLVT XNOR) | 0 at both levels | `make check-banned`, signoff-09 |
| macro placement, pins, outline | unchanged by the ECO | | unchanged | sign-off frozen, `make check-macros`, signoff-09 |
| scan chains, every one shifts | at most 1,000 flops | 32 chains (the top's 11 of 791 or 792 flops and one of 42 on `ras_clk`, the banks' 20 of 936 to 941), 27,534 flops; all shift | all shift | own scan check on the signoff-09 netlists |
| static IR drop, bank 1%, top 2%, sum 3% | per rail | bank 0.29% / 0.34%; top 7.22% / 4.55% at the banks' nodes (`tool:` row); sum 2.06% / 1.33% | 7.22% / 4.56% at the banks' nodes (`tool:` row); sum as pre-ECO | sign-off ir and own IR-drop sum, signoff-09 |
| skew across the hierarchy | 100 ps | 87.1 ps SS, 60.0 TT, 62.3 FF; flat setup and hold met | 86.4 ps SS, 60.6 TT, 63.0 FF; flat setup and hold met | own flat timing, signoff-09 |
| DRC windows checked by the sign-off's draws | every window | bank 125 of 315 (39.7%, 7 draws), top 725 of 1,870 (38.8%, 3 draws); no marker | bank 125 of 315 (39.7%, 7 draws), top 726 of 1,870 (38.8%, 3 draws); no marker | sign-off drc with `--seed`, `make drc-draws`; drc-01, drc-02 |
| sign-off at each level | SIGNOFF PASS | bank PASS; top open (two `tool:` rows) | bank PASS; top open (two `tool:` rows) | signoff-09 |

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
| `make prove-mutants` | the proofs that the listed surviving mutants change no output under the slice's rules |
| `make check-ir-sum` | the top's own drop analysis with the banks' power spread over their pins, added to the bank's sign-off drop (`IR_BANKS=lumped` or `none` with `make ir-top` for the other cases) |
| `python3 model/dected.py --self-test`, `model/secded.py`, `model/slice_ref.py` | reference models |

Open items stand in `signoff/pending`, each with its figure; the bench's surviving mutants are listed there too.
