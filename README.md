# retx_slice

`retx_slice` is the transmit-side retransmission scheduler slice of a QUIC offload engine. It keeps a
record of every packet that the transmit builder sends on its connections, walks each decoded ACK
frame against those records, frees the payload buffers of acknowledged packets, reports acknowledged
and lost bytes to congestion control, keeps each connection's RTT, and hands the builder a rebuild
descriptor with a fresh packet number for every lost packet (RFC 9000 and RFC 9002). It is one flat
hardened block on ASAP7 with the seven-layer stack (M1 to M7), with a 900 MHz core clock, a 300 MHz
AHB-Lite fabric clock and twelve SRAM macros. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes are in `doc/integration.rst`.

![Routed layout of run 027](runs/027-routed.png)

The picture is the detailed-routed design of run 027 (the flow's defaults since e4b124d on run
023's netlist, the RTL at 28a1138), drawn from its GDS by `flow/route_picture.py` (wire density
on M3 to M5). The eight record banks stand in facing pairs across the middle, with the rebuild
queue at the west edge, the ACK buffer at the east edge and the connection-state SRAM in the
south-east corner. The dark spots at the tops of the four channels between facing banks are
where the pairs' logic was legalized, and where 7,697 of the 8,195 violations that the router
left after five iterations lie (item 2). Run 023's capped route is in `runs/023-routed.png`.
No layout of the present RTL has been routed yet (item 10). Its placement (run 037) is in
`runs/037-placed.png`, with the pair logic packed at the channel tops as in run 027.

**The design is not signed off.** The RTL was repaired up to 2b1a445 for eleven faults that
simulation from the ports showed (next section), and the ACK turnaround misses its RTT part
(item 5). Every layout figure below except those of runs 036 and 037 comes from the RTL at
28a1138, before the repairs. Run 023 is a `make signoff` of d84e127 from a clean clone in one invocation: synthesis
to GDS at the fixed outline, then the full sign-off run and the project's own checks. It ended
SIGNOFF OPEN with 20 checks passed and every failing check listed in `signoff/pending`. Runs 024
to 035 changed the flow after it and were taken to global or detailed routing from run 023's
netlist, and the timing, clock, electrical, routing, DRC and LVS checks of `signoff` read the
routed databases of runs 027, 034 and 035 (`signoff run --only`, SIGNOFF PARTIAL). The best of
them, run 027 (five router iterations), reads setup -257.21 ps at SS, hold -3.57 ps at FF,
8,195 router markers, 214 DRC markers and 83 shorts. The ECO rounds of runs 032 to 035 repaired
hold and most slew misses on that route but did not improve the worst setup slack (item 1).
Run 037 lays out the repaired RTL with the flow's defaults (item 10).

## RTL

The RTL is that of 2b1a445. It differs from the RTL of the layout runs 023 to 035 (28a1138) by
these repairs, each with a directed case in the declared bench runs `faults_fabric`,
`faults_walker` or `faults_detector` that failed before the repair and passes after it:

| Unit | Repair |
|---|---|
| AHB registers | the crossing request is held low from the `hresetn` pin, so an access whose data phase meets the reset's first edge never reaches the core (it landed the bus's reset-time data, and could turn a CLEAR into a clear of another connection) |
| AHB registers | a CLEAR of a connection at or above `CONNECTIONS` gets ERROR and has no effect (it was taken and released stale pointers) |
| Range walker | a wait or free written at the housekeeping lookup's grant edge is kept, so no lost record is left waiting unqueued |
| Range walker | the housekeeping mark is dropped when a frame's mark of the connection took one of its slots, so a pointer leaves once when an ACK and a quiet retire meet |
| Range walker | a job is read oldest first after the largest, so lost records are queued at their base and in ascending order, and `used` cannot pass 32 |
| Loss detector | a connection waiting for its PTO arming counts as expired from its record time plus the shortest PTO, so deadlines due together are served lowest-numbered first |
| Loss detector, walker | a frame holds off its connection's expiry from the edge after its first beat's transfer |
| RTT estimator | the RTT registers read 0 for a connection at or above `CONNECTIONS` |
| Record intake | the ring-full crossing and the window check take off the base's advance, so `rec_ring_full` no longer rises below 24 places used |
| Range walker | the quiet-retire hint is cleared during the housekeeping lookup, not after an empty read, so a record or base move at the lookup's grant is not lost and an ACK-only record at the base of a nearly full ring is retired |
| Range walker | a requeue held back only by a full rebuild queue no longer stalls its connection, so its waiting records are queued once the queue has room, with no walker free needed |

Synthesis of the RTL of 5838d40, before the last two repairs, gives 165,895 cells (run 036),
against 169,507 for 28a1138.

The outline is fixed from run 015, whose scan-inserted netlist filled 49.9% of the core (own
`utilization` check, target 50%). The die is 335.34 x 223.56 um (74,969 um2) and the core
331.0 x 219.2 um. The sign-off configuration holds the die to at most 75,000 um2 as a goal on
`die_area_um2`. The die height is set (`RETX_DIE_HEIGHT`), and run 023's scan-inserted netlist
fills 50.1% of the core at that outline. The bump feed points of `signoff/bumps.toml` are
generated from that outline by `make bumps` (rows at y = 31.78 + 40k um).

## Status

Figures come from the runs in `runs/` (table in `runs/README.rst`). The full sign-off figures
are those of run 023, recorded in `runs/signoff.csv`. Runs 024 to 035 are trials of later
commits from run 023's netlist, read by the flow's reports, a global-route probe and the own
`clock_tree` check; run 027's routed database was also read by six checks of `signoff`
(`signoff run --only`, `runs/027-channels-trunk-grt-repair.rst`), run 034's by three
(`runs/034-eco-sizing.rst`) and run 035's by five (`runs/035-second-eco-round.rst`), which is not
a sign-off run. Runs 023 to 035 laid out the RTL at 28a1138. The RTL figures (bench, coverage,
mutants, the ACK turnaround) and runs 036 and 037 are of the repaired RTL.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells (planned about 50,000) | at most 150,000, buffers and ties aside | 155,980 (169,507 after synthesis); the repaired RTL: 153,030 (166,195 after synthesis) | 023 at d84e127, sign-off `size`; 037 at 2b1a445, `signoff --only size` |
| Macro area | at least 15,600 um2 | 15,601 um2 | 023, sign-off `goals` |
| Utilization of the scan-inserted netlist | 50% | 50.1% of the core (cells 20,722 um2, macros 15,601 um2) | 023 (own `utilization`) |
| Die area | at most 75,000 um2 (goal) | 74,969 um2 (335.34 x 223.56 um, fixed since d11c409); run 019 had 75,151 um2 | 023, sign-off `goals` |
| Setup at SS with OCV, placed | WNS no worse than -55 ps | -62.6 ps with the leaf stage budgeted at 100 ps (TNS -598.1 ps); -51.6 ps (TNS -8,400 ps) from the same netlist with the bank channels, the default since e4b124d; run 019, with a 0.2% larger die, reached -22.8 ps | 023; 027 |
| Setup at SS after the tree, flow | 0 ps | -282.6 ps after hold repair, with no setup repair after the tree; -237.8 ps with the trunk of ee0614f on the same placement; -336.7 ps with that trunk and the bank channels | 023; 026; 027 |
| Setup at SS on global-route parasitics | 0 ps | -173.4 ps (TNS -340,050 ps, 6,725 endpoints) after the repair after global routing, with the bank channels and the trunk of ee0614f; -291.1 ps (TNS -842,972 ps) with the same repair and trunk but no channels; -559.7 ps with that trunk and no repair, against -564.6 ps for run 023's tree | 027; 028; 026 |
| Setup, routed and extracted | 0 ps at SS, TT and FF | -665.65 ps at SS (13,896 of 51,528 endpoints), -375.7 ps at TT, -207.2 ps at FF; with the bank channels and the repair after global routing, -257.21 ps at SS (7,227 of 51,358 endpoints, TNS -493.4 ns), -3.78 ps at TT (1 endpoint), met at FF; after the ECO round on that route, -274.75 ps at SS (4,944 endpoints, TNS -198.2 ns), -20.68 ps at TT (4 endpoints), met at FF; after a second round, -281.92 ps at SS (4,234 endpoints, TNS -154.4 ns), -78.32 ps at TT (1 endpoint), met at FF | 023, sign-off `slack`; 027, 034 (9b63478) and 035 (da0b8dc), `signoff --only slack` |
| Hold, routed and extracted | 0 ps | -42.9 ps at SS (59 endpoints), -64.0 ps at TT (239), -82.2 ps at FF (483); run 027: met at SS and TT, -3.57 ps at FF (28 endpoints, from the `rec_valid` input); run 034: met at every corner and mode (worst +6.86 ps); run 035: met at every corner and mode | 023, sign-off `slack`; 027, 034 and 035, `signoff --only slack` |
| Global-route overflow | 0 | 0 | 023 |
| Detailed routing | no violation | 94,524 violations after the first iteration, where the run is capped; 94,256 with the trunk of ee0614f; with the bank channels and the repair after global routing, 8,195 after iterations 0 to 4 (1,878 shorts; the `routing` check: 4 of 44 items pass, 1,663 shorts), 7,697 of them at the tops of the bank channels; the ECO round's new route of that placement (run 034), 10,717 after iterations 0 to 3 (`routing` not run); a second round (run 035), 11,951 after iterations 0 to 3, and the `routing` check 4 of 45 items, 11,872 markers with 2,237 shorts, 9,876 of them at y 150 to 165 um | 023; 030; 027, router and `signoff --only routing`; 034, router; 035, router and `signoff --only routing` |
| DRC | no violation | 3 of 22 judged rules pass (M3.S.6 2,085, M4.AUX.3 1,299, M4.S.1 946, M4.S.2 370, M2.S.6 288 and others); run 027: 3 of 15 judged rules pass, 214 markers (M4.S.2 54, M3.S.6 46, M5.S.2 24 and smaller); run 035: 3 of 17 items pass, 401 markers (M3.S.6 83, M4.S.2 72, M4.AUX.3 60 and smaller) | 023, sign-off `drc`; 027 and 035, `signoff --only drc` |
| LVS | no short or open | 3,102 shorts, VDD to VSS among them; run 027: 83 shorts, VDD to VSS among them; run 034: 179 shorts, VDD to VSS among them; run 035: 202 shorts, VDD to VSS among them | 023, sign-off `lvs`; 027, 034 and 035, `signoff --only lvs` |
| Slew and capacitance | within the library limits | 4,641 pins over the slew limit at SS (worst 1.373 ns), 13 over capacitance; run 027: 900 pins over slew at SS (worst 0.664 ns), 318 at TT, 349 at FF, capacitance within limits; in both, seven `scan_out` ports with no port buffer (one is added after stitching since c59826a); run 034 (the ECO round on run 027's route): 174 pins over slew at SS (worst 0.577 ns), 90 at TT, 124 at FF, capacitance within limits, every scan output buffered; run 035 (a second round): 105 at SS (worst 0.845 ns), 46 at TT, 100 at FF | 023, sign-off `electrical`; 027, 034 and 035, `signoff --only electrical` |
| Core-clock insertion, skew | 350 ps, 80 ps at SS | 365.5 ps and 69.0 ps routed with the trunk of ee0614f and the bank channels (TT 295.5 and 60.5, FF 259.5 and 56.9): skew passes, insertion is 15.5 ps over; 360.6 and 66.5 ps after the ECO round's new route of the same tree (run 034), 10.6 ps over; 358.2 and 64.0 ps after a second round (run 035), 8.2 ps over; 390.3 and 94.9 ps for that trunk without the channels on run 023's placement, 506.1 and 194.8 ps for run 023's tree | 027, 034, 035, 030, 023 (own `clock_tree`) |
| Port register clock skew | at most 55.55 ps | passes at every corner; one AHB register clock pin at 140.5 ps of slew at TT against 60 ps; routed with the tree of ee0614f that pin passes and one core-clock pin (`u_ack_buffer.arrive_conn[0]`) reads 99.3 ps; with the bank channels as well the whole check passes | 023, sign-off `clocks`; 030 and 027, `signoff --only clocks` |
| Static IR drop per rail | at most 3% | passes, 2.17% on VDD and 1.78% on VSS with the bump feed points of the earlier outline (rows at y = 30.16 + 40k um); not run with the points of the fixed outline | 023, sign-off `ir` |
| Power at the sign-off corner | figure only | 91.43 mW | 023, sign-off `power` |
| Idle to full-load standard-cell power | at most 15% | 58.0% (14.80 mW idle, 25.52 mW full load) | 023 (own `power_ratio`); breakdown of run 015 in `runs/015-idle-power.rst` |
| SLVT share | at most 28% | 8.8% of 185,693 cells; 12.0% of 189,480 after run 034's threshold swaps, 13.7% of 189,657 after run 035's | 023, 034, 035 (own `cell_mix`) |
| Flops behind clock gates | at least 90% | 95.3% of 23,115 flops | 023 (own `cell_mix`) |
| No shape on V7, M8, V8, M9 | none | none | 023 (own `gds_layers`) |
| Scan shift through every chain | all 17 | 17 chains, 23,115 flops | 023 (own `scan_shift`) |
| Control outputs known after reset | all | 40 control bits known; the repaired RTL's synthesized netlist: 40 known | 023 and 037 (own `reset_known`) |
| Gate-level simulation of the synthesized and routed netlists | every run passes | every run passes (18 of 18 items); the repaired RTL's synthesized netlist: all 12 runs pass from three random starts and from all ones, its final netlist not built yet | 023, sign-off `gatesim`; 037, `signoff --only gatesim` |
| RTL against the routed netlist | equivalent | equivalent with scan_en = 0 (6 of 6 items) | 023, sign-off `rtl` |
| One-range ACK to record status and RTT written (`bench_ack1_cycles`) | at most 10 cycles | RTT write at edge 18 (`ack1_write_cycles`); the port bound that the bench prints is 41; the largest's pointer leaves at 10 (`ack1_release_cycles`) (item 5) | `make ack1-write` and `make function` at 246563a |
| Four-range ACK over 64 packets (`bench_ack64_cycles`) | at most 40 cycles | 25 | `make function` at 246563a |
| Records refused or stalled at one every two cycles (`bench_record_stall_cycles`) | 0 | 0 | `make function` at 246563a |
| Bench on the RTL | every run passes | 12 of 12 declared runs, 16 of 16 items | `make function` at 246563a |
| Line and branch coverage | at least 90% | 99.00% lines (2,083 of 2,104), 96.77% branches (870 of 899) | `make function` at 246563a |
| Mutants caught | at least 85% of 30, 70% of 20 in control | 25 of 30 (83.3%), 16 of 20 control (80%); the five survivors in `signoff/pending` | `make function` at 246563a |
| Protocol models | no error | both pass, seven broken variants fail | 218e69f |
| Full `signoff run` | SIGNOFF PASS | SIGNOFF OPEN: 20 passed; open `size`, `routing` (4 of 47 items; 78,038 router markers, 11,081 shorts), `drc`, `lvs`, `slack`, `clocks`, `electrical`, each with its pending row; on run 027's routed database `clocks` and `parasitics` pass and `slack`, `electrical`, `routing`, `drc` and `lvs` stay open, on run 034's `slack`, `electrical` and `lvs` stay open, and on run 035's `slack`, `electrical`, `lvs`, `routing` and `drc` (SIGNOFF PARTIAL runs) | 023 at d84e127 (2 h 24 min, 12 jobs); 027 with 4b1d0ff's configuration; 034 with 9b63478's; 035 with da0b8dc's |

The slice is one flat level, so the flat timing check across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models; RTL of every unit with
all twelve macros; the self-checking bench with its twelve declared runs, which all pass;
coverage, which CI runs; constraints for `func` and `shift`; the seven-layer trim script;
synthesis, scan swap and stitching; the floorplan, macro, pin and grid scripts; placement with
setup repair; the clock-tree, routing, finishing and view scripts; the project's own sign-off
scripts; `make signoff` from a clean clone in one invocation, synthesis to a full verdict (run
023); the hand-off views of run 023 (`make views`); the generated bump feed points; and the CI
layout check.

Open, in order:

1. Timing. Placed, the repaired RTL misses setup by more than the RTL at 28a1138 did: -149.0 ps
   with TNS -95.6 ns after the placement repair (run 037), against -51.6 ps and TNS -8.4 ns for
   run 027. The intake's slot flags carry about 66 ns of that TNS, behind the window check and
   the walker's and detector's marks, and three repairs lengthened failing paths (the intake's
   base-advance term, the detector's arming term on the lookup multiplexer and the walker's
   oldest-first read). `runs/037-repaired-rtl.rst` groups the misses and lists RTL changes that
   would shorten them, none made yet. The layouts of the RTL at 28a1138 miss setup too. The best routed result, run 027 (bank
   channels `RETX_BANK_CHANNELS=1`, the trunk of ee0614f and the repair after global routing
   `RETX_GRT_REPAIR=1`, five router iterations), reads -257.21 ps at SS (7,227 of 51,358
   endpoints, TNS -493.4 ns), -3.78 ps at TT and hold -3.57 ps at FF in `signoff`'s `slack`
   check. The channels and the repair took the global-route figure from -559.7 ps (run 026) to
   -173.4 ps, since most of the gap between the tree and global routing lay on data nets that
   route 1.5 to 3.4 times their Steiner length out of the 15 um channels between facing bank
   pairs. Run 027's worst path is 50 cells of logic from `u_range_walker.job[64]` to the enable
   of a copy of the walker's tag clock gate, with two wire-buffer stages and 62 ps of clock skew
   against it (`runs/027-worst-path.txt`). The ECO round of `flow/eco.tcl` (`make eco`,
   `RETX_ECO=1`, off by default and outside CI) repairs slew and hold on the routed database and
   setup by resizing and threshold swaps, then routes every net again from the guides. It ran at
   9b63478 (run 034) and at da0b8dc (run 035, a second round on run 034's route): hold met at
   every corner and slew misses at SS down from 900 pins to 105, but the worst setup slack fell to -281.92
   ps at SS and -78.32 ps at TT, on nets that the new route made slower
   (`runs/035-second-eco-round.rst`). With the installed OpenROAD the router stops with DRT-1231
   when it is given a routed database to carry on, in a new session (runs 029 and 035) or in the
   routing session after an edit (probe of run 035), so each round routes every net again and
   does not converge on the worst slack.
2. Routing. `make signoff` caps detailed routing at its first iteration
   (`DETAILED_ROUTE_END_ITERATION`), and no route has been run to convergence. Run 027 was routed
   with iterations 0 to 4 (102,205 to 8,195 violations, 21 to 38 min an iteration on 12 threads),
   and 7,697 of its 8,195 violations lay in the 10 um squares at the tops of the four bank
   channels, where the legalizer packed the pair logic that global placement left outside the
   channels to 54% and 61% of the area. Stacking that logic below the channel mouths (run 031,
   `RETX_CHANNEL_DENSITY=0.25`) cleared the tops but moved the hot spots onto the stacks and
   worsened setup, so the default stays 0. The wiring between the pair logic and the SRAM pins
   along the channels is the next thing to address.
3. Clock tree. The core clock's insertion is 365.5 ps at SS with 69.0 ps of skew (run 027, own
   `clock_tree`), against the specification's 350 and 80 ps, and 358.2 ps after run 035's
   reroute. On the latest sink's branch the slowest stages are the level-3 and level-2 trunk
   buffers with the wires into them (68.7 and 54.5 ps at SS), and larger trunk buffers load the
   stage above (a probe with BUFx24 read 373.4 ps), so sizing alone does not close it.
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
6. Size. The synthesized netlist of the repaired RTL (run 037) has 153,030 cells, buffers and
   ties aside, against the limit of 150,000 and the planned 50,000 (run 023: 155,980).
7. Idle power. On run 023 the idle window draws 58.0% of the full-load standard-cell power
   (14.80 of 25.52 mW), against the specification's 15%. On run 015 about 95% of the idle figure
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
   - a connection waiting for its first PTO arming moves its first PTO by the difference when
     GRANULARITY or MAX_ACK_DELAY is written meanwhile, and the PTO shift is evaluated at 34
     bits, so a `pto_base` of 2^28 or more with a large shift wraps instead of saturating;
   - the detector's job time has no upper bound: probe jobs at 9cb198e took 10 to 31 cycles, with
     the RTT wait and the walker's mark grant behind most of the spread;
   - a frame still in a deep ACK buffer when its connection's clear completes and new records
     arrive is checked against the new `next_pn` and may be taken instead of dropped;
   - the specification's claim that the loss detector gets at least one cycle in four on the
     connection-state port looks wrong, since an RTT sample holds the port for 8 cycles;
   - `make drop`, the floorplan's own drop estimate, stops with DPL-0036 in its quick placement of
     the floorplan database (seen at 0d19e5c), and without that step with PSM-0069 on VDD, so
     the bump feed points of the fixed outline have no drop figure;
   - the intake's count of used places reads 33 for one cycle when a lost record at the base is
     queued while used is 32 (probe at fd938b4), which the window check and the ring-full flag
     do not act on.
   - mutants: at 2b1a445 the directed runs catch 25 of 30 (bar 26) and 16 of 20 in control. Of
     the five survivors, 3 (an idle write to the pointer store's next entry, which the next push
     overwrites) and 27 (bit 1 of a sum compared with 3, which the comparison does not read)
     change no port by reading of the RTL; 15 (the reset value of the arming pointer), 23 (bit 2
     of the loss delay in a re-armed loss deadline, whose early expiry finds nothing and re-arms
     and whose late one stays inside the 100-cycle bound) and 24 (`stalled` never set, which
     moves only housekeeping timing) found no case under the specification's rules. None of this
     is proved.
9. Throughput of the loss detector. One serial engine takes at least 10 cycles a job, and in a
   burst of one-beat frames a probe at 9cb198e saw one evaluation every 12 cycles, so frames
   faster than that queue in the ACK buffer. The rate that the design review names for its ACK
   test (one every two cycles) is not sustained.
10. Layout of the repaired RTL. Run 036 placed the RTL of 5838d40 with the flow's defaults:
    setup -78.9 ps at SS after the placement repair (TNS -146.4 ns, 5,394 endpoints), against
    -51.6 ps and TNS -8.4 ns for run 027, with most violating endpoints in the record intake
    (3,734), the ACK buffer (822) and the walker (815) (`runs/036-repaired-rtl-placement.rst`).
    Its tree stage stopped on a fabric-clock buffer over the SRAM row, which the tree stage now
    moves (b9f7921). Run 037 lays out the RTL of 2b1a445 from synthesis at 8 threads; it was still running when this was written.
    Routing, the hand-off views, the project's own checks and a sign-off run of the repaired RTL
    have not been made, so every layout row of the status table except those naming runs 036 and
    037 describes the RTL at 28a1138. The ECO round (`flow/eco.tcl` with
    `flow/scan_out_buffers.tcl`) stays in the tree for a routed database, off by default and
    outside CI; it last ran at da0b8dc (run 035).

## Required tools

`signoff` (the project's sign-off command, version 1.6d) judges everything; only SIGNOFF PASS is
signed off. The flow uses OpenROAD-flow-scripts with the installed ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog (the reset check), KLayout's Python module (the
GDS layer check) and, for the models, `rumur` (Debian package).

## Commands

The test command, which `.ci/run` calls after installing what it uses:

    make ci

It runs `signoff run signoff/retx_slice.toml --only lock,design,bench,coverage,mutants`, the flow
through placement on the trimmed platform (`make place`, which ends with setup repair),
`signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`.
`FLOW_THREADS` (default 8) sets every thread count of the flow, since runs repeat exactly only
at a fixed one. From a clean clone it took 48 minutes (2,906 s) for 32fe4b8 beside a layout run
at 8 threads, inside the 180-minute bound but not the 20 minutes aimed at.

`make signoff` builds everything that is missing, from synthesis through the clock tree, routing
(detailed routing capped at its first iteration, `DETAILED_ROUTE_END_ITERATION`), the ECO round
on the routed database if `RETX_ECO=1`, GDS and SPEF, then runs the full `signoff run` and,
beside it, the project's own checks (`doc/signoff.rst`, `make own-checks`), and fails if any of
them fails. Run 023 took 5 h 51 min from an empty build folder to the verdict at 12 flow threads
and 12 sign-off jobs. Since e4b124d the global-route stage also repairs, which took it from
44 min (run 023) to 1 h 54 min (run 027), and the ECO round adds a second detailed route (2 h 38
min for run 034's round at 12 threads), so synthesis to a verdict no longer fits in one working
session. Each stage keeps its result, and a later invocation starts from the first stage whose
inputs changed (by checksum).

`make ack1-write` runs the workload with a probe inside the slice and prints the edge of each
measured one-range ACK's RTT write (item 5); it fails on the present RTL. `make pto-order` runs
the PTO order case alone. Other targets: `make bench`, `make function`, `make own-checks`, `make
model` (Murphi models, outside CI), `make synth`, `make floorplan`, `make place`, `make
place-report`, `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make views`
(GDS, netlist, LEF, Liberty at three corners, SPEF, and an SDC for each mode,
`retx_slice_func.sdc` and `retx_slice_shift.sdc`), `make drop`, `make bumps`, `make picture`,
`make route-picture`.
