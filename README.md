# retx_slice

`retx_slice` is the transmit-side retransmission scheduler slice of a QUIC offload engine. It keeps a
record of every packet that the transmit builder sends on its connections, walks each decoded ACK
frame against those records, frees the payload buffers of acknowledged packets, reports acknowledged
and lost bytes to congestion control, keeps each connection's RTT, and hands the builder a rebuild
descriptor with a fresh packet number for every lost packet (RFC 9000 and RFC 9002). It is one flat
hardened block on ASAP7 with the seven-layer stack (M1 to M7), with a 900 MHz core clock, a 300 MHz
AHB-Lite fabric clock and twelve SRAM macros. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

![Routed layout of run 044](runs/044-routed.png)

The picture is the detailed-routed design of run 044, the RTL of 32f0784 laid out from synthesis
with the kit's short-edge spacing in the router, drawn from its GDS by `flow/route_picture.py`
(wire density on M3 to M5). The eight record banks stand in facing pairs across the middle, with
the rebuild queue at the west edge, the ACK buffer at the east edge and the connection-state SRAM
in the south-east corner. The dark spots at the tops of the four channels between facing banks
are where the pairs' logic was legalized, and where 10,105 of the 10,225 router markers left
after iteration 5 lie (item 2). Run 043 is in `runs/043-routed.png` and run 037, the RTL of
2b1a445, in `runs/037-routed.png`.

**The design is not signed off.** The RTL is that of 32f0784, repaired for sixteen faults that
simulation from the ports showed (next section), and the ACK turnaround misses its RTT part
(item 5). Run 044 is the latest layout and the hand-off layout: the RTL of 32f0784 from synthesis
to GDS and the hand-off views at 37d909b, with run 042's placement and tree, global routing
without the repair after it, and detailed routing with iterations 0 to 5 under the kit's
short-edge spacing on M2 and M3 (`runs/044-short-edge-route.rst`). Its GDS still breaks the
kit's rules where the router left violations: 10,225 router markers, 980 short-edge gaps under
their rule in the own `short_edges` check, and the sign-off `drc` and `lvs` figures below, nearly
all of them in the tops of the bank channels (item 2). Only `drc` and `lvs` of the sign-off
checks and the own `short_edges`, `gds_layers`, `cell_mix` and `utilization` checks were run on
run 044; the other figures below are run
043's, whose placement, tree and global route are the same. Run 043 takes run 042's placement and clock tree
(the flow's defaults at 7 threads), then global routing without the repair after it
(`RETX_GRT_REPAIR=0`) and detailed routing with iterations 0 and 1 only, so that a layout of the
mended RTL would finish and be read by the full sign-off run within one working session
(`runs/042-mended-rtl-layout.rst`). Both shortcuts cost timing and routing against run 037 (item
10). The full sign-off run on run 043 (`make signoff` at b94499b, 11 jobs) was
stopped after about 1 h 35 min, before its verdict, so that the work could land within the session:
12 checks had passed (`design`, `structure`, `bench`, `coverage`, `grid`, `equiv`, `placement`,
`crossings`, `gatesim`, `mutants`, `parasitics`, `corners`), `rtl` passed every comparison and
failed only on its pending row, which is now removed (item 11), and `size`, `lvs` (953 shorts),
`drc` (2,868 markers), `electrical` and `slack` (setup -505.9 ps at SS, hold -73.5 ps at FF) were
open under their pending rows. `routing`, `clocks`, `ir`, `power`, `macros`, `sdc`,
`constrained`, `exceptions`, `levels`, `goals`, `faults` and `record` had not reported, so
nothing is claimed for them on run 043. The project's own checks all ran on it.

Run 037, the RTL of 2b1a445 routed with the repair after global routing and iterations 0 to 4,
was the hand-off layout before run 043. It still has the faults of repairs 68f24a9, 7ff14ae,
c853c92 and 2929931 (the first three of them serious: a lost record queued from the base counted
twice, a frame from before a clear acknowledging the reused connection's records, and a cut
frame's bytes in the next connection's `cc_` report); its figures are given for comparison. The
figures of runs 023 to 035 come from the RTL at 28a1138, before the repairs; the ECO rounds of
runs 034 and 035 repaired hold and most slew misses on run 027's route but did not improve the
worst setup slack (item 1).

## RTL

The RTL is that of 32f0784. It differs from the RTL of the layout runs 023 to 035 (28a1138) by
these repairs, each with a directed case in the declared bench runs `faults_fabric`,
`faults_walker` or `faults_detector` that failed before the repair and passes after it:

| Unit | Repair | Commit |
|---|---|---|
| AHB registers | the crossing request is held low from the `hresetn` pin, so an access whose data phase meets the reset's first edge never reaches the core (it landed the bus's reset-time data, and could turn a CLEAR into a clear of another connection) | 23729a3 (merged at bf15514) |
| AHB registers | a CLEAR of a connection at or above `CONNECTIONS` gets ERROR and has no effect (it was taken and released stale pointers) | 83e7a77 (merged at bf15514) |
| Range walker | a wait or free written at the housekeeping lookup's grant edge is kept, so no lost record is left waiting unqueued | b616ff9 (merged at 5838d40) |
| Range walker | the housekeeping mark is dropped when a frame's mark of the connection took one of its slots, so a pointer leaves once when an ACK and a quiet retire meet | edc280b (merged at 5838d40) |
| Range walker | a job is read oldest first after the largest, so lost records are queued at their base and in ascending order, and `used` cannot pass 32 | 7172159 (merged at 5838d40) |
| Loss detector | a connection waiting for its PTO arming counts as expired from its record time plus the shortest PTO, so deadlines due together are served lowest-numbered first | 9feea86 (merged at 187d420) |
| Loss detector, walker | a frame holds off its connection's expiry from the edge after its first beat's transfer | c0580a3 (merged at 187d420) |
| RTT estimator | the RTT registers read 0 for a connection at or above `CONNECTIONS` | 0cb67b9 (merged at d58e421) |
| Record intake | the ring-full crossing and the window check take off the base's advance, so `rec_ring_full` no longer rises below 24 places used | 7206a19 (merged at 187d420) |
| Range walker | the quiet-retire hint is cleared during the housekeeping lookup, not after an empty read, so a record or base move at the lookup's grant is not lost and an ACK-only record at the base of a nearly full ring is retired | 259f937 |
| Range walker | a requeue held back only by a full rebuild queue no longer stalls its connection, so its waiting records are queued once the queue has room, with no walker free needed | 2b1a445 |
| Record intake | a record queued from the base leaves the span in the edge that adds it to the queued count, and a record forwarded past the commit ahead of it reads both from one edge, so no place is counted twice, no record that keeps the window is refused and `rec_ring_full` does not rise early | 68f24a9 (merged at 1fdfde6) |
| Range walker, record intake | a clear stays busy until every ACK frame of its connection has left the ACK buffer and the walker, so a frame from before the clear is dropped whole and never acknowledges the reused connection's records | 7ff14ae (merged at 2611027) |
| Loss detector | the arming job takes back the lead (GRANULARITY + MAX_ACK_DELAY) that built a waiting connection's deadline, so a write between a record and its PTO arming does not move that PTO | 2929931 (merged at 7f5b222) |
| Range walker | each frame's first job starts the frame's byte sums again, so a frame cut short by a clear leaves no bytes to the next frame's `cc_` report | c853c92 (merged at e286e92) |
| Record intake | a record queued from the base sets the quiet-retire hint, as a base advance does, so an ACK-only record that it brings to the base is retired quietly at once | 32f0784 |

Synthesis of the RTL of 32f0784 gives 169,044 cells (35,352 um2, 23,319 registers) and 155,793
by the sign-off `size` count, buffers and ties aside (run 042, `signoff run --only size` at
b94499b), against 169,507 cells after synthesis for 28a1138.

The outline is fixed from run 015, whose scan-inserted netlist filled 49.9% of the core (own
`utilization` check, target 50%). The die is 335.34 x 223.56 um (74,969 um2) and the core
331.0 x 219.2 um. The sign-off configuration holds the die to at most 75,000 um2 as a goal on
`die_area_um2`. The die height is set (`RETX_DIE_HEIGHT`), and run 023's scan-inserted netlist
fills 50.1% of the core at that outline. The bump feed points of `signoff/bumps.toml` are
generated from that outline by `make bumps` (rows at y = 31.78 + 40k um).

## Status

Figures come from the runs in `runs/` (table in `runs/README.rst`). The routing, DRC, LVS and
short-edge figures are those of run 044 at 37d909b (`runs/044-short-edge-route.rst`); the other
layout figures are those of run 043, the RTL of 32f0784 with the same placement, tree and global
route, read by the full sign-off run and the project's own checks at b94499b
(`runs/042-mended-rtl-layout.rst`). Run 037 (the RTL of 2b1a445, the previous hand-off
layout) and runs 023 and 027 (the RTL at 28a1138) are given for comparison. The RTL figures
(bench, coverage, mutants, the ACK turnaround) are of the RTL of 32f0784.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells (planned about 50,000) | at most 150,000, buffers and ties aside | 155,793 (169,044 after synthesis, 23,319 registers); run 037: 153,030; run 023: 155,980 | 042 and 043, sign-off `size` at b94499b; 037 at 8d1638b |
| Macro area | at least 15,600 um2 | 15,601 um2 | 023, sign-off `goals` |
| Utilization of the scan-inserted netlist | 50% | 50.2% of the core; run 037: 49.9% | 043 and 044 (own `utilization`) |
| Die area | at most 75,000 um2 (goal) | 74,969 um2 (335.34 x 223.56 um, fixed since d11c409) | 023, sign-off `goals` |
| Setup at SS with OCV, placed | WNS no worse than -55 ps | -72.7 ps (TNS -8.3 ns) after the placement repair; run 037: -149.0 ps (TNS -95.6 ns); run 027: -51.6 ps | 042 (and 040), flow report |
| Setup at SS on global-route parasitics | 0 ps | run 043: no repair after global routing; run 042: -170.9 ps at move 1,291 of the setup repair (from -445.9 ps, 9,026 endpoints, after the slew repair), stopped before it ended; run 037: -170.1 ps (7,177 endpoints) | 042, 037, flow report |
| Global-route overflow | 0 | 0 | 042 and 043 |
| Setup, routed and extracted | 0 ps at SS, TT and FF | -505.9 ps at SS (9,724 of 51,762 endpoints, TNS -1,108 ns), -167.9 ps at TT (366 endpoints), met at FF; run 037: -253.4 ps at SS (7,314 endpoints), met at TT and FF | 043, sign-off `slack`; 037 |
| Hold, routed and extracted | 0 ps | -53.9 ps at SS (174 endpoints, a scan input), -58.5 ps at TT (380), -73.5 ps at FF (510 endpoints, into a rebuild-queue macro's write data); run 037: -25.6 ps at TT, -49.0 ps at FF | 043, sign-off `slack`; 037 |
| Detailed routing | no violation | run 044: 10,225 router markers after iterations 0 to 5, 10,105 of them at the tops of the bank channels; sign-off `routing` not read on it (its run was stopped unfinished); run 043: 38,438 after iterations 0 and 1; run 037: 12,162 after iterations 0 to 4 | 044, router; 043; 037 |
| Setup and hold, routed and extracted (flow's final report) | 0 ps | run 044: setup -512.7 ps (TNS -1,135 ns), hold -81.2 ps; run 043: -505.9 and -77.2 ps | 044, 043, flow report |
| Short-edge spacing on M2 and M3 (kit rules S.2 to S.5, whole die) | no gap under its rule | 980 gaps (M2.S.4 442, M3.S.2 255, M3.S.4 283, smallest 2 nm), 939 at the tops of the bank channels, each of the other 41 beside a router marker; the sign-off `drc` check cannot judge these (item 2, Required tools) | 044 (own `short_edges`) |
| DRC | no violation | run 044: 3 of 17 items pass, 606 judged markers in 14 rules on 157 of 782 windows (M4.S.2 160, M3.S.6 114, M5.S.2 82, M2.S.6 76 and smaller), 603 of them at the tops of the bank channels; with `--seed 7`, 502 markers in 15 rules, 501 there; no M2.S.1, M3.S.1 or V5.W.1 marker in either draw; gaps at short edges are not judged by this check (own `short_edges` row); run 043: 3 of 19 items pass, 2,868 judged markers in 16 rules on 157 of 782 windows; run 037: 681 markers | 044, sign-off `drc` at two seeds; 043; 037 |
| LVS | no short or open | run 044: 56 shorts, VDD to VSS among them (6 of 7 items pass); run 043: 953 shorts; run 037: 65 shorts | 044, sign-off `lvs`; 043; 037 |
| Slew and capacitance | within the library limits | 2,660 pins over the slew limit at SS (worst 1.029 ns), 1,395 at TT, 1,255 at FF, one pin 0.1 fF over its capacitance limit; run 037: 813 pins over the slew limit at SS; after run 035's ECO rounds on run 027's route: 105 | 043, sign-off `electrical`; 037, 035 |
| Core-clock insertion, skew | 350 ps, 80 ps at SS | 426.9 ps and 140.7 ps (354.5 and 129.1 ps at TT, 317.5 and 123.6 ps at FF); run 037: 397.8 and 109.4 ps; run 027: 365.5 and 69.0 ps | 043 (own `clock_tree`); 037, 027 |
| Port register clock skew | at most 55.55 ps | not read: the full sign-off run on run 043 was stopped before this check reported; run 037: 58.8 ps at SS | 043, sign-off `clocks`; 037 |
| Static IR drop per rail | at most 3% | not read: the full sign-off run on run 043 was stopped before this check reported; run 037 passed | 043, sign-off `ir` |
| Power at the sign-off corner | figure only | not read: the full sign-off run on run 043 was stopped before this check reported; run 037: 92.44 mW | 043, sign-off `power` |
| Idle to full-load standard-cell power | at most 15% | 60.0% (15.63 mW idle, 26.04 mW full load); run 037: 59.3% | 043 (own `power_ratio`) |
| SLVT share | at most 28% | 9.2% of 186,812 cells | 043 and 044 (own `cell_mix`) |
| Flops behind clock gates | at least 90% | 95.2% of 23,319 flops | 043 and 044 (own `cell_mix`) |
| No shape on V7, M8, V8, M9 | none | none | 043 and 044 (own `gds_layers`) |
| Scan shift through every chain | all 17 | 17 chains, 23,319 flops | 043 (own `scan_shift`) |
| Control outputs known after reset | all | 40 control bits known | 043 (own `reset_known`) |
| Gate-level simulation of the synthesized and routed netlists | every run passes | every declared run passes on both netlists from four starts (24 of 24 items) | 043, sign-off `gatesim` |
| Final netlist against the synthesized netlist | equivalent | equivalent (6 of 6 items) | 043, sign-off `equiv` |
| RTL against the routed netlist | equivalent | 7 of 8 items pass; the eighth failed only because the pending row had nothing under it, and the row is removed; 3 of 72,120 compare points rest on 20,000 random cycles, not a proof (item 11); run 037 failed | 043, sign-off `rtl` |
| One-range ACK to record status and RTT written (`bench_ack1_cycles`) | at most 10 cycles | RTT write at edge 18 (`ack1_write_cycles`); the port bound that the bench prints is 41; the largest's pointer leaves at 10 (`ack1_release_cycles`) (item 5) | `make ack1-write` and `make function` at 32f0784 |
| Four-range ACK over 64 packets (`bench_ack64_cycles`) | at most 40 cycles | 25 | `make function` at 32f0784 |
| Records refused or stalled at one every two cycles (`bench_record_stall_cycles`) | 0 | 0 | `make function` at 32f0784 |
| Bench on the RTL | every run passes | 12 of 12 declared runs, 16 of 16 items | `make function` at 32f0784 |
| Line and branch coverage | at least 90% | 99.44% lines (2,121 of 2,133), 97.59% branches (890 of 912) | `make function` at 32f0784 |
| Mutants caught | at least 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 19 of 20 control (95%); the survivors in item 8 | `make function` at 32f0784; the same in run 043's sign-off `mutants` at b94499b |
| Protocol models | no error | both pass, seven broken variants fail | 218e69f |
| Full `signoff run` | SIGNOFF PASS | no verdict: stopped after about 1 h 35 min; 12 passed, `rtl` failed only on its pending row (removed), open `size`, `lvs`, `drc`, `electrical`, `slack`; 12 checks had not reported (see above); run 037: SIGNOFF FAIL, 18 passed, failed `rtl` and `clocks`; run 023: SIGNOFF OPEN, 20 passed | 043 at b94499b (11 jobs); 037 at 8d1638b, figures in `runs/signoff.csv`; 023 at d84e127 |

The slice is one flat level, so the flat timing check across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models; RTL of every unit with
all twelve macros; the self-checking bench with its twelve declared runs, which all pass;
coverage, which CI runs; constraints for `func` and `shift`; the seven-layer trim script;
synthesis, scan swap and stitching; the floorplan, macro, pin and grid scripts; placement with
setup repair; the clock-tree, routing, finishing and view scripts, the router's short-edge
rule on M2 and M3 among them; the project's own sign-off scripts, the whole-die short-edge
spacing check among them; `make signoff` from a clean clone in one invocation, synthesis to a full verdict (run
023); the hand-off views of run 044, the RTL of 32f0784 (`make views`, with an SDC for each mode);
the generated bump feed points; and the CI layout check.

Open, in order:

1. Timing. Routed and extracted, run 043 reads setup -505.9 ps at SS (TNS -1,108 ns) and hold
   -77.2 ps in the flow's final report; the sign-off `slack` check reads -505.9 ps at SS (9,724 of 51,762 endpoints) and -167.9 ps at TT, and hold -73.5 ps at FF on 510 endpoints, the worst into a rebuild-queue macro's write data. Run 043 had no repair after global routing,
   so the long nets that detour round the bank row keep the sizes and buffers of the placement
   estimates; its worst path runs from the intake's `last_next_pn[13]` through the window compare,
   a commit decode and five wire and slew buffers of the tree stage into the enable of a copy of
   connection 24's next-number clock gate, launched at 422 ps of clock latency and captured at
   235 ps (`runs/042-mended-rtl-layout.rst`). Run 037, with that repair, read -253.4 ps at SS and
   -49.0 ps of hold at FF. The placement repair of the RTL of 32f0784 ended at -72.7 ps (TNS -8.3
   ns, runs 040 and 042), against -149.0 ps for run 037 and -51.6 ps for run 027, and the repair
   after global routing of run 042 stood at -170.9 ps (move 1,291, from -445.9 ps) when the session's runs were stopped, as run 037's repair ended at -170.1 ps. No ECO round ran on run 043. The ECO
   round of `flow/eco.tcl` (`make eco`, `RETX_ECO=1`, off by default and outside CI) repairs slew
   and hold on the routed database and setup by resizing and threshold swaps, then routes every
   net again from the guides. It last ran at da0b8dc (run 035) on run 027's route: hold met at
   every corner and slew misses at SS down from 900 pins to 105, but the worst setup slack fell
   from -257.21 to -281.92 ps at SS, on nets that the new route made slower
   (`runs/035-second-eco-round.rst`). With the installed OpenROAD the router stops with DRT-1231
   when it is given a routed database to carry on (runs 029 and 035), so each round routes every
   net again and does not converge on the worst slack.
2. Routing. Detailed routing runs by default up to the router's 64 iterations
   (`DETAILED_ROUTE_END_ITERATION`, which a number on make's command line lowers), and no route
   of this design has been run to that end. Run 044 was routed with iterations 0 to 5 under the kit's short-edge spacing
   (`flow/route_rules.tcl`): 139,137 violations after iteration 0 and 10,225 after iteration 5
   (2 h 58 min on 14 threads with pin access), 10,105 of them at y 145 to 160 um in the tops of
   the four bank channels and 120 elsewhere. Every one of the 41 short-edge gaps that the own
   `short_edges` check finds outside those tops has a router marker beside it, so those are
   violations that the router knows and had not yet repaired. Run 043 was routed
   with iterations 0 and 1 (107,989 and 38,438 violations, 1 h 27 min on 13 threads with pin
   access), and 10,943 of the 33,958 markers in the router's report lie at y 145 to 160 um, in the
   tops of the four bank channels; the rest are spread over the die. Run 037 was routed with
   iterations 0 to 4 (107,523 to 12,162 violations), and 11,413 of its 12,162 lie in the same
   tops, as 7,697 of run 027's 8,195 did. The legalizer packs the pair logic that global
   placement leaves outside the channels into those tops. Stacking that logic below the channel
   mouths (run 031, `RETX_CHANNEL_DENSITY=0.25`) cleared the tops but moved the hot spots onto the
   stacks and worsened setup, so the default stays 0. With `RETX_CHANNEL_OUTSIDE=1` only the
   cells at the SRAM pins enter the channels: on run 038's netlist (run 039, placement only) the
   densest 5 um window near the row fell from 0.85 at the channel tops to 0.59, but placed setup
   went from -152.1 to -203.0 ps, and on the RTL of 32f0784 (run 041 beside run 040) it was
   behind the default at placement (-93.6 against -72.7 ps) and after the tree (-340.7 against
   -267.2 ps). It has not been routed, so the option is off by default.
3. Clock tree. The core clock's insertion is 426.9 ps at SS with 140.7 ps of skew (run 043, own
   `clock_tree`), against the specification's 350 and 80 ps; run 037 read 397.8 and 109.4 ps and
   run 027 365.5 and 69.0 ps, with the same trunk and channels. The sign-off `clocks` check did not report on run 043 before the run was stopped; run 037's port registers spread by 58.8 ps at SS, over its 55.55 ps. The tree of run 043
   has not been analysed beyond its worst path, where the trunk's level-3 and level-2 buffers on
   the launch side take 77.7 and 108.7 ps at SS. On run 027's latest sink's branch the slowest
   stages were also the level-3 and level-2 trunk buffers with the wires into them (68.7 and 54.5
   ps at SS), and larger trunk buffers load the stage above (a probe with BUFx24 read 373.4 ps),
   so sizing alone does not close it.
4. Clock-gate enables and hold buffers. The worst endpoints are gate-copy enables, because a
   gate's clock pin stands one leaf stage ahead of the flops. Placement budgets that stage as
   ideal latency on the flops (`flow/leaf_budget.tcl`). Hold buffers on flop outputs that feed
   both the logic and the next scan input cost functional paths; isolating the scan inputs
   first (run 021) gained 10 ps at the tree stage but lost 20 ps on global-route parasitics, so
   it is not in the flow.
5. ACK turnaround. The requirements fix 10 cycles from a one-range ACK's registered input to
   the record status and the connection's RTT updated. The RTL marks the status at edge 5 and
   releases the largest's pointer at edge 10, but writes the connection-state word 18 edges
   after the beat's transfer, or 20 behind a loss detector read (`make ack1-write`, every
   measured ACK of the workload run, FIGURE ack1_write_cycles 18, which the target fails). The
   write is not visible at the ports, so `bench_ack1_cycles` (41) is a bound from an RTT register
   read, about 19 edges after the write. Meeting it needs the specification's planned schedule
   (section ACK turnaround): the largest's record read from the walker's first stage with
   priority, the connection state read in cycle 1 and a two-stage update with a bypass. Since
   the port bound lies about 19 edges after the write, `bench_ack1_cycles` would stay over its
   goal even then, while `make ack1-write` would pass.
6. Size. The synthesized netlist of the RTL of 32f0784 (runs 042 and 043) has 155,793 cells,
   buffers and ties aside, against the limit of 150,000 and the planned 50,000.
7. Idle power. On run 043 the idle window draws 60.0% of the full-load standard-cell power
   (15.63 of 26.04 mW), against the specification's 15%. On run 015 about 95% of the idle figure
   is the core-clock distribution, which runs whatever the logic does: the trunk's cluster and
   upper buffers (8.2 mW of 16.6 mW), 3,373 clock-gate copies that stay on the trunk when closed
   (2.3 mW in themselves and 3.5 mW of trunk switching at their clock pins), and the ungated
   flops with their leaf drivers (4.8 mW) (`runs/015-idle-power.rst`). Only gates in front of
   whole units at the top of the trunk, an architecture change, come near 15% in that analysis.
8. Weaknesses found by probes and reading, not by a failing listed run:
   - assertions in the intake (slot invariants) and the walker fire at time 0 under random
     initial values, because they are gated by the registered reset;
   - a connection with waiting records but none at its base is marked as stalled and released
     only by a later walker free, and no case checks whether anything else can move its oldest
     slot;
   - an expiry that reads the ring while a frame of its connection is open reads only the two
     oldest candidates below the largest, so a third ack-eliciting record past its loss delay is
     left to the frame's last beat and reported there, which the Deadlines table does not say;
   - a record that arrives during its own connection's evaluation is made due at once instead of
     armed;
   - the rebuild run's held-queue case works out the queue position from the count of
     descriptors sent, so it assumes no earlier clear;
   - the bench's model is sized for 32 connections, so the 64-connection build is not simulated;
   - no case reaches a fabric request raised after waiting for the previous acknowledge to fall
     (at 1.111 ns the acknowledge always falls first), and CLEAR tests the range on its [5:0]
     field alone, so a write of 64 + c clears connection c;
   - an expiry can still start at the edge after a frame's first beat when its flag was
     registered at that beat's edge, because the time base reached the deadline two edges
     earlier; the hold-off case sweeps the frame from two edges before the deadline to one after;
   - the PTO shift is evaluated at 34 bits, so a `pto_base` of 2^28 or more with a large shift
     wraps instead of saturating;
   - one detector job reads GRANULARITY and MAX_ACK_DELAY at different cycles (the PTO floor at
     the RTT read, the PTO base later, the loss delay at the decision), so a write that lands
     during a job can give a deadline that mixes old and new values;
   - the GRANULARITY case of `faults_detector` meets the window between a record and its PTO
     arming only at the present AHB crossing latency, a second write while a connection still
     waits with the lead from before the first is not in a declared run, and no case writes
     MAX_ACK_DELAY there;
   - the detector's job time has no upper bound: probe jobs at 9cb198e took 10 to 31 cycles, with
     the RTT wait and the walker's mark grant behind most of the spread;
   - a clear stays busy until every frame of its connection has left the ACK buffer and the
     walker, so a parser that goes on sending frames of the connection, or leaves one open, keeps
     it busy without bound; the term that adds a first beat in the walker's port register that
     cycle is not reached by any case;
   - the specification's claim that the loss detector gets at least one cycle in four on the
     connection-state port looks wrong, since an RTT sample holds the port for 8 cycles;
   - `make drop`, the floorplan's own drop estimate, stops with DPL-0036 in its quick placement of
     the floorplan database (seen at 0d19e5c), and without that step with PSM-0069 on VDD, so
     the bump feed points of the fixed outline have no drop figure;
   - the case of records queued from the base checks that `rec_ring_full` stays low below 24
     places and that no record is refused, but does not pin the edge at which the flag rises;
     that a queued record's places leave the span at once rests on the walker queueing only at
     the base, which an assertion checks in simulation only; a record forwarded within a chain
     of commits does not see a discard made during the chain, which can only over-count and
     happens only during a clear.
   - mutants: at 32f0784 (as at 01d4caf) the directed runs catch 26 of 30 (bar 26) and 19 of 20 in control. By
     reading of the RTL, not by proof: survivors 3 and 102 only add a write at the pointer
     store's write index while it does not advance, which the next push overwrites before any
     read; 15 (the reset value of the arming pointer) moves only the order of the first arming
     jobs after a reset, which the specification does not fix; 25 (bit 2 of the loss delay in a
     loss-mode deadline) makes the deadline early, when the expiry finds nothing and re-arms, or
     late by at most 32 cycles in a probe, inside the 100-cycle bound; 26 (`stalled` never set)
     moves only housekeeping timing. A GRANULARITY write that lands while a loss expiry's mark
     waits for the walker may act on that expiry or not, which the specification leaves open, so
     the case for control survivor 94 accepts either.
9. Throughput of the loss detector. One serial engine takes at least 10 cycles a job, and in a
   burst of one-beat frames a probe at 9cb198e saw one evaluation every 12 cycles, so frames
   faster than that queue in the ACK buffer. The rate that the design review names for its ACK
   test (one every two cycles) is not sustained.
10. Layout of the mended RTL. Runs 043 and 044 are the layouts of the RTL of 32f0784 that
    finished; run 044 is the hand-off layout. Both skipped the repair after global routing so as
    to finish inside one working session, so their timing is worse than run 037's (item 1). Run
    043 stopped the detailed router after its second iteration; run 044 after its sixth, with
    fewer router markers than run 037 (10,225 against 12,162) and 56 LVS shorts against 65
    (item 2). Run 042, the same placement and tree with the repair after global routing, reached -170.9 ps in its setup repair (from -445.9 ps after its slew repair) and was still repairing when the session's runs were stopped,
    and was not detail-routed. Routing a repaired global route of this RTL with iterations 0 to
    4, as run 037 was, is the next layout step (about 2 h of repair and 2 h of routing on this
    machine, then the 2 h sign-off run). The paths into each connection's next-number clock gate
    and registers, which failed by about 95 ps in run 038, pass by +337.5 and +288.2 ps in a
    timing session on run 040's synthesized netlist without wire parasitics, so their misses come
    from wires, buffers and the clock tree rather than from the mends' logic, and no RTL change
    was made to shorten them. The ECO round (`flow/eco.tcl` with `flow/scan_out_buffers.tcl`)
    stays in the tree for a routed database, off by default and outside CI; it last ran at
    da0b8dc (run 035) and was not run on run 043.
11. RTL against the routed netlist. On run 043's routed netlist the sign-off `rtl` check passed
    every comparison (7 of 8 items); the eighth item failed because the pending row for `rtl`
    had nothing under it, and the row is removed. The check is not a full proof there: 3 of
    72,120 compare points (`u_loss_detector.job_lead[31]`, `u_loss_detector.lead_previous[31]`,
    `u_record_intake.clearing_conn[5]`) rest on 20,000 random cycles. No run has yet shown the
    check passing with the row gone.
    Since the expiry of a connection waiting to be armed turns its job into an arming job
    (9feea86), Yosys extracted the detector's job kind as a state machine and recoded it one-hot,
    which made the sign-off `rtl` check fail on run 037 (4 of 6 items: 5,411 registers' next
    states differ, 2,129 registers are not matched). The job kind keeps its binary code
    (`fsm_encoding = "none"`, 1bffa37).

## Required tools

`signoff` (the project's sign-off command, version 1.6d) judges everything; only SIGNOFF PASS is
signed off. The flow uses OpenROAD-flow-scripts with the installed ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog (the reset check), KLayout's Python module (the
GDS layer and short-edge spacing checks) and, for the models, `rumur` (Debian package).

The sign-off `drc` check cannot judge the kit's short-edge spacing on M2 and M3: the deck that it
runs drops every spacing marker that touches a short edge on one side and a long one on the
other, so a wire end closer than the kit allows to a wire's side is never reported, even under
18 nm (`doc/signoff.rst`, section Short-edge spacing). The project's own `short_edges` check
measures those gaps over the whole die and stands in for it; `signoff/pending` lists it with a
reason that starts with 'tool:'.

## Commands

The test command, which `.ci/run` calls after installing what it uses:

    make ci

It runs `signoff run signoff/retx_slice.toml --only lock,design,bench,coverage,mutants`, the flow
through placement on the trimmed platform (`make place`, which ends with setup repair),
`signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`.
`FLOW_THREADS` (default 8) sets every thread count of the flow, since runs repeat exactly only
at a fixed one. From a clean clone with an empty HOME it took 48 minutes (2,898 s) for 29180ea beside run
038's global routing, inside the 180-minute bound but not the 20 minutes aimed at.

`make signoff` builds everything that is missing, from synthesis through the clock tree, routing
(detailed routing until no violation is left or up to the router's 64 iterations;
`DETAILED_ROUTE_END_ITERATION=N` stops it after iteration N), the ECO round
on the routed database if `RETX_ECO=1`, GDS and SPEF, then runs the full `signoff run` and,
beside it, the project's own checks (`doc/signoff.rst`, `make own-checks`), and fails if any of
them fails. Run 023 took 5 h 51 min from an empty build folder to the verdict at 12 flow threads
and 12 sign-off jobs. Since e4b124d the global-route stage also repairs, which took it from
44 min (run 023) to 1 h 54 min (run 027), and the ECO round adds a second detailed route (2 h 38
min for run 034's round at 12 threads), so synthesis to a verdict no longer fits in one working
session. Each stage keeps its result, and a later invocation starts from the first stage whose
inputs changed (by checksum).

Run 044 was made at 37d909b from an empty build folder with `make cts FLOW_THREADS=7`, `make grt
RETX_GRT_REPAIR=0 FLOW_THREADS=7`, `make finish FLOW_THREADS=14 DETAILED_ROUTE_END_ITERATION=5`
(4 h 43 min from synthesis to the routed database on this machine), `make views FLOW_THREADS=2`
(15 min, every hand-off view) and
`signoff run signoff/retx_slice.toml --only drc` (and with `--seed 7`) and `--only lvs`, each
with its own `--out` (`runs/044-short-edge-route.rst`).

Run 043 was made in three invocations at b94499b: `make grt FLOW_THREADS=7` through the clock
tree, then `make grt RETX_GRT_REPAIR=0 FLOW_THREADS=7` on a copy of that tree-stage database, and
`make finish FLOW_THREADS=13 DETAILED_ROUTE_END_ITERATION=1`, `make views FLOW_THREADS=2` and
`make signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record` (`runs/042-mended-rtl-layout.rst`).

`make ack1-write` runs the workload with a probe inside the slice and prints the edge of each
measured one-range ACK's RTT write (item 5); it fails on the present RTL. `make pto-order` runs
the PTO order case alone. Other targets: `make bench`, `make function`, `make own-checks`, `make
model` (Murphi models, outside CI), `make synth`, `make floorplan`, `make place`, `make
place-report`, `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views`
(GDS, netlist, LEF, Liberty at three corners, SPEF, and an SDC for each mode,
`retx_slice_func.sdc` and `retx_slice_shift.sdc`), `make drop`, `make bumps`, `make picture`,
`make route-picture`.
