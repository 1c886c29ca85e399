# Release 1.0 of arrangement A from a clean checkout

`make release`'s stages, run from clean clones of the repository with an
empty build folder (`/var/cache/sawfish-pa/release-1.0/build`, linked as
`build/`), with each stage's start and end logged. The flow inputs of the
two commits are the same (`git diff c615c15 a588cc2` touches only the
Makefile, the README, the judging scripts and run records), so the stamps
of the start stage held when the clone moved to a588cc2.

| stage | session | commit | ran | result |
|---|---|---|---|---|
| start | 2026-12-21 | c615c15 | 21:25 to 00:19 UTC | rc 0 |
| baseline | 2026-12-21, stopped with the session | c615c15 | from 00:19 UTC | not finished |
| baseline | 2026-12-22 | a588cc2 | 00:54 to 03:21 UTC | rc 0 |
| noedit | 2026-12-22 | a588cc2 | 00:54 to 03:58 UTC | rc 0 |
| planned | 2026-12-22 | a588cc2 | 00:54 to 03:42 UTC | rc 0, plan in 387 s |
| judge baseline | 2026-12-22 | a588cc2 | 03:21 to 04:44 UTC | rc 0, every step ran |
| judge noedit | 2026-12-22 | a588cc2 | 03:59 to 04:40 UTC | rc 0, but the core's equiv and rtl groups stopped with an error (see below) |
| judge noedit, masters again | 2026-12-22 | fc4f165 | 04:43 to 05:15 UTC | rc 0, every step ran |
| judge planned | 2026-12-22 | a588cc2 | 03:43 to 05:10 UTC | rc 0, every step ran |

`baseline`, `noedit` and `planned` all start from the start stage's
results alone, so in the second session they ran beside each other rather
than one after another, and each variant's judging (`flow/judge.sh` with the
steps of `make judge`) began as soon as its stage had ended. `make resynth`
and `make drop` joined the release target after this run; the drop was
planned against this run's plan (`runs/2026-12-22-drop-A.md`).

## Reproduction of the frozen figures

Every stage reproduced its frozen figures exactly. The start netlists
differ from the frozen ones only in Yosys's source attributes, which carry
the checkout's path. The `6_final.def` of each no-edit, baseline and
planned master and the planned top's `top.def` were compared with those of
the frozen no-edit and baseline runs and the fifth planned run (`planned4`,
7e117c7), and are the same files. The start stage's layouts were compared
by their figures only.

| figure | frozen | release 1.0 |
|---|---|---|
| start core: cells, setup WS, TNS | 24,630, -126.7 ps, -2807.8 ps | 24,630, -126.7 ps, -2807.8 ps |
| start slice: cells, setup WS | 6,456, +2.4 ps | 6,456, +2.4 ps |
| baseline crossing setup WNS, TNS (failing endpoints), slow | -67.6 ps, -3525.7 ps (84) | -67.6 ps, -3525.7 ps (84) |
| baseline crossing hold WNS, fast | +29.2 ps | +29.2 ps |
| baseline core WS, TNS | -118.1 ps, -2312.7 ps | -118.1 ps, -2312.7 ps |
| planned crossing setup WNS, TNS, slow | +14.4 ps, 0.0 ps (fifth run) | +14.4 ps, 0.0 ps (0 of 3798 endpoints) |
| planned crossing hold WNS, fast | +16.0 ps | +16.0 ps |
| planned core WS, TNS, hold WS | -130.3, -2947.7, +3.6 ps | -130.3, -2947.7, +3.6 ps |
| planned channel cells | 324, 0.80% | 324, 0.80% (23.6 um2) |
| plan pass | 252 s and 331 s | 387 s |

The plan is the fifth run's plan file for file, apart from the source
attributes in the two netlists, their fingerprints in `changes.tcl` and the
report's stage times (read 11.1 s, prototype 300.8 s, route 43.8 s, assign
23.4 s on a machine shared with two hardenings).

## Judging

Each step's verdict from `build/judge/VARIANT/verdicts.txt` (exit 0 pass,
1 fail), with the figures that the bars use.

| step | baseline | planned |
|---|---|---|
| summary, paths | crossing TNS -3525.7 ps, WNS -67.6 ps | TNS 0.0 ps, WNS +14.4 ps; worst path: launch and SRAM 371.0 ps, slice 337.9 ps, three hold buffers 111.5 ps, core 375.0 ps |
| final pins | 0 violations, 0 pins off the plan | 0 violations, 0 pins off the plan |
| abutment DRC, 104 windows | no non-stock marker; M4.S.5 504 (2200 s with 4 jobs) | no non-stock marker; M4.S.5 1138, LIG.S.4-5 2681 against 1451, M1.S.2 193 against 65, M1.S.6 84 against 9, M4.S.4 10 against 8, V1.S.4 2700 against 1462 |
| core signoff with the judge fragment | fail: ir (VDD 3.46%, VSS 2.48%), slack (-118.1 ps), electrical, sdc, record | fail: ir (VDD 3.35%, VSS 3.26%), slack (-130.3 ps, 42 endpoints, -2947 ps), sdc, record; electrical passes |
| slice signoff | fail: electrical (19, 19 and 27 slews over 320 ps), sdc, record | fail: sdc, record; ir and electrical pass |
| masters against their SDC alone | core -118.1 ps; slice passes | core -130.3 ps; slice passes |
| slews over 320 and 280 ps (slow / typical / fast) | core 14/14/18 and 37/26/44, slice 19/19/27 and 44/43/46 | core 0/0/0 and 0/0/3 (worst 280.3 ps), slice 0 at both |
| top groups | placement and grid pass; routing: 0 opens of 2605 nets, 0 shorts, rules cannot run; macros fails on 324 channel ports that the core's model lacks; levels fails | the same |

The `record` group fails in every master run because signoff's run record
is written only by a recorded run, and none was made. The top's routing
rules cannot run, since an abutted top holds no routed signal net.

The no-edit core's first judging used the plan configuration
(`signoff/core_plan.toml`) with the baseline's channel pattern, which
matches no port of a core without channels, so its equiv and rtl groups
stopped with `[[inserted]] ports: through_* matches no port of the final
netlist`. `flow/judge.sh` now judges the no-edit core with
`signoff/core.toml` (fc4f165), and the no-edit masters were judged again
from a clone of that commit on the same build. The no-edit core then
failed ir (VDD 4.19%, VSS 4.26%), slack (-126.7 ps, 38 endpoints),
electrical (17, 0 and 8 slews over 320 ps), sdc and record, and the no-edit
slice failed sdc and record only.

## Bars

Against the frozen baseline (04d969e), all from this run:

| bar | figure | state |
|---|---|---|
| crossing setup TNS at least 25% below the baseline's | 0.0 ps against -3525.7 ps | met |
| no hold, slew or capacitance violation on crossing paths | hold WNS +16.0 ps at the fast corner, 0 slew and 0 capacitance violators at both | met |
| feedthrough buffers at most 3% of area | 324 channel cells, 0.80% of the core | met |
| each edited master proved equal to the original plus its feedthroughs | plan proofs (core, slice, chip) and signoff's equiv of the final masters pass | met |
| full planning pass under fifteen minutes | 387 s | met |
| no pin overlap, off-track pin, spacing violation, misaligned abutment pin or top-level open | pins 0 violations, 0 opens, 0 shorts; six stock DRC rules with more markers on the abutment windows than the baseline (traced in `runs/2026-12-22-m4s5-trace.md`) | missed on the stock DRC counts |
| each re-hardened master no worse against its own constraints than its baseline hardening | core -130.3 ps against -118.1 ps; slice passes | missed for the core |
| other violations no worse than a rerun with no edits | planned core fails ir, slack, sdc and record, the no-edit core those and electrical, with a higher drop (4.19% and 4.26% against 3.35% and 3.26%); both slices fail sdc and record only | met |

![release top](img/planned4_top.png)

The pictures of the fifth run stand for this run, since its databases are
the same files.
