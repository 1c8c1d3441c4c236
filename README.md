<!-- ======================================================================= -->
<!-- README.md : planigale-mdp market-data publisher                          -->
<!-- ======================================================================= -->

# planigale-mdp

planigale-mdp is an exchange market-data publisher on one Lattice
LFE5U-85F (speed grade 8, CABGA756). Three matching-engine links bring 32-byte
price-level records over four 600 Mb/s LVDS lanes each. Every channel checks
its records against a shadow book of 256 instruments with 16 levels a side,
FAST-encodes the accepted updates and sends them as UDP multicast datagrams on
identical A and B gigabit ports. A snapshot publisher walks the three books on
a fourth A/B pair, and a management port gives register access, counters,
the reject log and the resync path.

## 1. Documents

The design is described by the documents below.

| Document | Content |
|---|---|
| doc/specification.rst | record, link, validator, FAST, frames, management protocol, resets |
| doc/interface.rst | ports, internal interfaces, collisions, registers |
| doc/pinout.rst | pin and bank plan, bank 4 switching budget, pin check |
| doc/clocking.rst | clocks, PLLs, crossings with their bounds, resets |
| doc/budgets.rst | link, RGMII, back channel, A/B skew, 1 us latency, feed rate |
| doc/floorplan.rst | block RAM rows of the validators, how the floorplan is applied |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/models.rst | Murphi models of the replay protocol, the validator pipeline and member recovery |
| templates/mdp_templates.xml | the FAST template file |

## 2. Layout

The repository is laid out as below.

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL: link, validator, feed, tx, mgmt, top |
| sim/ecp5/ | the project's own behavioural models of the ECP5 primitives |
| constraints/ | the LPF |
| mdp/ | Python reference model, member-side decoder and stimulus engine |
| tb/ | Verilator testbenches, one folder per unit and tb/top |
| tests/ | pytest tests, generated cases (tests/cases) and the mutation table |
| models/ | Murphi models, run by `make model` |
| flow/, scripts/ | flow scripts, pin check, mutation runner, report scripts |
| runs/ | short records of the runs that decided something |

## 3. Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the pin check, pytest, lint, the check of registers kept through
an asynchronous reset (`make resets`, Clock and Reset Plan, section 5), the
unit testbenches, the short top-level testbench, synthesis of the whole design, place, route and pack of
the pass-through image, and the planted-fault table, in about 5 to 11 minutes on
a clean clone of this machine when it is otherwise idle, and in 14 to 18
minutes with eight place-and-route runs beside it. The tools are those of
the machine image (Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, Python 3.11), and `.ci/run` installs the
Python packages of requirements-ci.txt.

Outside CI, `make model` runs the Murphi models with rumur (Debian package),
and `make release` rebuilds every full-size result from committed files.
It first compares the pins, device options and PLL settings with release
1.0 (`scripts/check_frozen.py`), then runs the four seeds, the long runs,
coverage, the netlist smoke test, the four-state run, the seed regression
and the growth check of the units synthesized alone (`make growth`) side by
side, and ends with the pack and one summary in build/flow/release/summary.rst
that fails on any missing or missed figure (runs/README.rst, section 5).
`make regress` runs the link unit testbench on seeds 1 to 100, the
validator, feed, transmit, management and stage testbenches on seeds 1 to 20
and the top-level short set with its member decodes on seeds 1 to 10,
JOBS processes side by side
(10 by default, about 6 minutes), and writes build/regress/summary.json and
summary.rst (runs/seed-regression/record.rst).
`make pnr-validator`, `make pnr-pass` and `make pnr-full-signoff` place and
route the validator alone, the pass-through image and the full image on
seeds 1 to 4 side by side; the full image is placed with
`flow/floorplan.py`, which gives each validator's block RAMs a row of
their own, and the pass-through image with `flow/pass_floorplan.py`, which
binds each of its block RAMs to a site (doc/floorplan.rst).
A build/ folder may be a link to a cache folder, and each long stage is
redone only when the content of its inputs changes.

The member-side decoder rebuilds one channel's books from captures of its A
and B ports and of the snapshot pair's, with the recovery procedure of the
Functional Specification, section 10:

    python3 -m mdp.member --channel 0 chanA.pcap chanB.pcap snapA.pcap snapB.pcap

It reads classic libpcap files (Ethernet link type, microsecond or
nanosecond timestamps, either byte order, frames with or without FCS) and
the testbench's frames.log and hex frame files, and skips and counts frames
that are not the feed's UDP datagrams. It merges A and B by the numbers
that each feed has delivered, holding a datagram for up to the arbitration
allowance T while the other feed may still deliver the missing one. It
prints the arbitration counts of the channel and the snapshot pair (new,
duplicate, gap, restart, lost restart, join, held, before a restart and
feeds gone down), the largest hold, W and T, the largest number of datagrams
that each arbitration held and the measured lag of B behind A, a
time-stamped log of gaps, feeds gone down, restarts, starts of day, held
entries discarded by a resync and discarded snapshots, and for each of the
256 instruments its state, sequence, recovery time with its cause and its
book. `--w-ns` sets W (default 40,800 ns) and `--t-ns` sets T (default
10,000 ns). A bad or truncated file stops it with exit
status 1 and a message giving the file and byte offset. The top-level
testbench writes every A and B port of every run as
build/tb_top/runs/CASE/capture_A0.pcap to capture_B3.pcap, port 3 being the
snapshot pair.

## 4. Status

Release 1.7 is commit da85989, and its release run passed every check
(section 4.1). It restores the 5 % margin on every clock that release 1.6
missed on core_clk and on link 1's word clock. The core
reset and the three channel resets reach their units through copies, each
a synchronizer chain of its own, instead of one stage through gates shared
by three units (Clock and Reset Plan, section 5). The feed pairs take their
flush reset from the channel copy with no gate, the validator's event queue
registers its pushes before its count (one core_clk cycle more per event,
Interface Budgets, section 2), and the back channel keeps copies of its
word reset and its load and held flags. The release summary now fails a
clock short of 5 % above its frequency on any seed (runs/README.rst,
section 4). Every repair of release 1.6 stays and `make resets` passes.
Pins, banks, clocks, PLL settings, templates, datagram layout and floorplan
are exactly those of release 1.0. The figures of the other rows come from
the runs named in each row, on the RTL of the commit given there or of
later commits that did not touch the unit. Only the checks listed in
section 3 run in CI; the others are the commands named in the Run column.
The commits after da85989 change documents and run records only.

### 4.1 Release 1.7

`make release` was run as one command on a clean clone of commit da85989
with an empty build folder and an empty HOME (runs/release-1.7/record.rst,
106 minutes). It **passed**: every seed met every clock with at least 5 %
to spare, with no allow-fail or allow-unconstrained option, and every other
figure met its bound, with no check waived. An earlier run on commit
7a3657d gave the same netlist and the same figures but stopped its netlist
smoke test, whose wrapper then looked for a net named chan_rst that the gate
netlist no longer keeps. The mend is in the RTL and the image was placed
and routed again from it, so no ECO script or patch exists. The figures of
the run on commit da85989 are below.

| Item | Figure from the release run of commit da85989 |
|---|---|
| Sign-off rule | seeds 1 (committed), 2, 3 and 4 meet every clock |
| core_clk (90 MHz, 5 % target 94.5) | 104.48, 103.14, 107.53 and 99.17 MHz on seeds 1 to 4 |
| tx_clk (125 MHz, target 131.25) | 148.39, 149.01, 145.82 and 146.93 MHz |
| Link word clocks (150.01 MHz, target 157.5) | 179.21 to 229.10 MHz |
| mgmt_rx_clk (125 MHz, target 131.25) | 156.15 to 182.18 MHz |
| Hold | no violation on any seed (nextpnr prints violations only, no margin) |
| Clock-domain crossings | every crossing of the clock plan found on seed 1 and within its bound |
| Pins and clocks | 188 items equal to commit f709a6a (`scripts/check_frozen.py`) |
| Growth, units synthesized alone | validator 6,059 to 6,444 LUT4 (+6.4 %, bar 10 %), 32 EBRs; encoder 949 to 975 LUT4 (+2.7 %), no EBR |
| Feed rate | 4.000 to 4.001 M records/s offered per channel, 20,000 of 20,000 published |
| Worst-datagram rate | long_worst: 4.000 to 4.001 M/s offered and 4.001 to 4.002 M/s carried per channel, every record published, 2,500 frames of 244 bytes on each A and each B port |
| Link rate | 9.376 to 9.377 M records/s over a burst longer than the FIFO (bound 9.375 M) |
| 1 us bound | worst 699.2 ns over the long runs |
| A/B start skew | 0.0 ns in every long run |
| Snapshot cycle | 2,490.22 us with full books (bound 2,549.80 us) and 516.10 us empty (bound 583.70 us), long_full_books |
| W | capture to pins 24,095.1 ns (bound 30,793.9 ns, known issue 56), W 34,095.1 ns with the assumed member skew of 10 us (bound 40,800 ns) |
| Member runs, long set | 6 of 6 runs decoded from the first datagram, after a join, with each kind found removed from both feeds and again at eight path skews each; no instrument made unknown by a one-feed loss at a skew up to T; no check waived; worst recovery 5,439.0 us against 15,359.6 us, largest hold 8,808 of 20,642 entries |
| Member runs, short set | 41 of 41 runs on each of seeds 1 to 10, each at eight skews (seed regression) |
| Protocol models | 36 of 36 checks: link replay, validator pipeline and feed recovery find no error, and 30 variants with a broken rule each give their counterexample |
| Seed regression | link 100 of 100 seeds, validator, feed, transmit, management and stage 20 of 20 each, top-level short set 10 of 10 |
| Line coverage | 96.0 % (2,941 of 3,064 lines, bound 90 %) |
| Netlist smoke test | random_small passed on the gate netlist, 636.8 us, latency 653.4 ns, A/B skew 0.0 ns |
| Four-state run | both images passed, 30 of 30 and 33 of 33 monitors, no unknown value in 21 us |
| Pack | seed 1 packed, 1,526,766 bytes (not loaded into a device) |
| Device use | 53,202 LUT4 (63.6 %), 44,432 flip-flops, 122 EBRs, 86 I/O, 2 PLLs |

The open figures of the same run are below.

| Item | Figure | What limits it |
|---|---|---|
| Margin against the third that the team aims to leave | no clock keeps a third on every seed; core_clk keeps 4.9 to 13.8 % over its 5 % target | routes inside the validators and packers and pair 3's flush reset (known issue 3) |
| Device use against the estimates | 53,202 LUT4 against 44,400 | the estimates are not targets (known issue 4) |
| Cases the specification lists | a book shown good while it differs: overlapping power cycles, a held entry within W of a snapshot with a lowering resync lost on both feeds, and a snapshot that overtakes an update and a lowering resync | a snapshot carries no capture point in the channel pair's numbering (known issues 48 and 52) |

What members see is unchanged, apart from every datagram leaving one
core_clk cycle (11.1 ns) later.

### 4.2 Earlier releases and runs

Each earlier release was built by `make release` as one command from a clean
clone, and its figures are in its run record.

Three place-and-route trials before the release 1.7 run are in section 4
of runs/release-1.7/record.rst.

Release 1.6 is commit be56b74. It **passed** on its third run
(runs/release-1.6/record.rst, 79 minutes) with every clock met on all four
seeds, but core_clk ran only 91.17 to 93.98 MHz, short of its 5 % target on
every seed, and link 1's word clock 155.42 MHz on seed 3, on the core
reset's route from one synchronizer stage across the die. It mended a
management reply cut in its tail by a transmit reset, counts kept through
an asynchronous reset that could take a value they never held, and ARP
answered for any protocol type.

The first release 1.6 run, on commit 6afcfdf, **failed** (runs/release-1.6/
record.rst, section 6). Every clock ran at least 5 % above its frequency on
all four seeds (core_clk 95.72 to 105.13 MHz), but the four-state run showed
the retire counts unknown, the seed regression's tx_reset and held_validator
counted a pair 3 frame that left whole in the first cycle of a transmit reset
on neither port, and a member-run check did not follow a load at a hold
expiry tied with an arrival. A second run on commit ff0a651 was stopped by
hand in place and route.

Release 1.5 is commit 08d2738. It **passed** on its second run
(runs/release-1.5/record.rst, 67 minutes), with every clock at least 5 %
above its frequency on all four seeds (core_clk 96.68 to 105.08 MHz), and
brought the per-feed A/B arbitration and the feed recovery model.

The first release 1.5 run, on commit e7aed74 with the RTL of release 1.5,
**failed** (runs/release-1.5/record.rst, section 8). Every clock met its
target with the figures of release 1.5, but core_reset_mark_discard's
placement check failed on 7 of 10 seeds, the member runs of seeds 4 and 5
made a channel unknown after a single-feed loss in sparse traffic, and the
summary could not read the model stage, two of whose checks also timed out
under the run's load.

Release 1.4 is commit 0b5478b. It **passed** on its only release run
(runs/release-1.4/record.rst, 57 minutes), with every clock at least 5 %
above its frequency on all four seeds; the release 1.3 faults that it
closes are reproduced in runs/release-1.4/reproductions.rst.

Release 1.3 is commit dc519a3. It **passed** on its only release run
(runs/release-1.3/record.rst), with every clock at least 5 % above its
frequency on all four seeds and the member runs of the long set added to the
release.

Release 1.2 is commit c73d712. It **passed** (runs/release-1.2/record.rst,
section 10 for two place-and-route trials before it). An earlier run of the
same command on commit 108c275 failed only its Icarus four-state run.

Release 1.1 is commit 5a72cc6. It **passed** on its only complete run
(runs/release-1.1/record.rst, section 10 for three place-and-route trials
before it).

Release 1.0 is commit f709a6a, the commit whose pins and clocks every later
release keeps. It **passed** (runs/release-1.0/record.rst) after six earlier
release runs on the way to that commit had failed.

### 4.3 Met

The items below are met outside the release run.

| Item | Figure | Run |
|---|---|---|
| Pin, bank and clock plan | 2,243 checks of the LPF, device options and documents against the Trellis package database pass; each of 10 bad inputs fails | `scripts/check_pins.py`, tests/test_check_pins.py |
| Pass-through image | every clock met on seeds 1 to 4, core_clk 102.62 to 113.57 MHz (113.57 MHz on seed 1), no hold violation, every crossing within its bound, packed | `make pnr-pass`, RTL of commit 80008fd, runs/pass-through-image; CI places, routes and packs it again on seed 1 without an allow-fail option |
| Full image, earlier RTL | commit 26e3b60 met the sign-off rule with seeds 1 and 4 (core_clk 96.59 and 93.02 MHz, tx_clk 128.07 and 138.10 MHz), as did e39e705, 8d47e67 and a5a08d7 with three seeds each | `make pnr-full-signoff`, runs/full-image sections 13 to 16 |
| Link receiver alone | word clock 214.78 MHz (margin target 200) and core clock 180.73 MHz (120) on seed 1 with the bit-serial back-channel CRC; before it, with the byte-wide CRC, 212.81 to 217.91 MHz and 168.78 to 181.13 MHz on seeds 1 to 4 | `make -C tb/link timing`, RTL of commit 2290614 (seed 1 only) and of commit 0cd0997 (seeds 1 to 4) |
| Link credit | 127 in every message; behind a held validator the FIFO holds 126 records and a fault token finds its slot; a straggler of a word-domain reset and a marker in flight at a rejoin are seen as read within their bounds; burst 9.3786 and 9.3789 M records/s; 35 of 35 link unit tests on seed 1, and on seeds 1 to 100 in the release 1.4 regression | `make -C tb/link test`, `make regress` |
| Feed pair alone | core 128.17, 130.94, 137.51 and 130.79 MHz (120), tx 186.12, 169.15, 170.27 and 187.79 MHz (167), seeds 1 to 4 | tb/tx/ooc.sh, RTL of commit de9b6dd with the reader of commit 9dc7fed |
| Encoder alone | 124.94, 128.67 and 133.76 MHz on seeds 1 to 3 (120) | tb/feed/synth.sh, RTL of commit ce7539a |
| Snapshot publisher, pass-through alone | 130.4 and 134.4 MHz (120) | tb/feed/synth.sh, before commit 07ed823 |
| Validator alone | 131.11, 135.10, 139.66 and 138.95 MHz on seeds 1 to 4 (target 120 MHz), 0.706 to 1.173 ns of slack | `make pnr-validator`, RTL of commit c16898f |
| Growth of the units synthesized alone | validator 6,533 LUT4 (+7.8 %, bar 6,664) and 32 EBRs; encoder 975 LUT4 (+2.7 %, bar 1,043) and no EBR | `make growth`, RTL of commit c16898f against runs/trade-growth (commit f709a6a) |
| Management port alone | core_clk 127.78 to 140.35 MHz (target 120), tx_clk 181.62 to 190.44 MHz (167), mgmt_rx_clk 186.99 to 193.87 MHz, seeds 1 to 4 | tb/mgmt/ooc.sh, RTL of commit 80008fd |
| Top-level short set on the current RTL | 53 of 53 runs pass on seeds 1 to 10, among them core_reset_mark_discard, channel_reset_in_copies, transmit_reset_in_copies, join_after_lowered_resync, pass_phy_reset_hold, mgmt_receive_full, restart_within_copy_window, tx_reset_in_flush and power_reset_restart | `make regress` in the release 1.7 run, commit da85989; CI runs seed 1 (`make -C tb/top test`) |
| Member runs, short set | 41 of 41 runs on every seed 1 to 10, decoded from the first datagram, after a join drawn from the seed, at the late_join record where the case names one, with every listed kind of datagram removed from both feeds, and again at eight path skews with one-feed losses; no check waived; worst recovery 1,661.8 us against 10,260.0 us, largest hold 1,008 entries against 20,642 | the same regression (tb/top/member_runs.py) |
| Replay protocol and validator pipeline | no error, the link model with the credit of 127 and three time bounds (6,676,918 states, and 18,681,050 with three faults and liveness); 17 broken-rule variants each fail, among them a credit one larger, each time bound dropped and a write side that sees a read ahead of the core (READ_AHEAD) | `MODEL_THREADS=3 make model` on commit 824fb70, runs/model section 7 |
| Member ordering and replay rules | no error at two sizes (6,186,206 states with two instruments, one event and two losses; 8,950,528 with one instrument and two events), and 76,323,231 states with two events and one loss by hand on commit f603e1e; the released cross-feed window, the released join rule and four release 1.3 rules put back each fail, and so do the seven rule changes the model forced and the gap at once beside a down feed (Protocol Models, section 7.4) | `make model` in the release 1.7 run, commit da85989; runs/model section 8 |
| Reference model, decoders, stimulus engine, flow scripts | 1,214 tests pass and 4 are listed strict expected failures (known issues 48 and 52), among them the 28 tests of the reset check (tests/test_reset_cone_check.py) and the A/B arbitration and recovery rule tests of tests/test_member_arbitration.py and tests/test_member_recovery_rules.py written from the specification by engineers who did not write the decoder, and 45 decoder mutants each caught (known issue 45); decoded books equal the stimulus engine's after every datagram with trades in the stream | `python3 -m pytest tests`, commit c276c66 |
| Planted faults | 7 of 7 rows caught in CI, one in the constraints, one in the device options and two in the trade logic; outside CI the validator unit test catches 37 of 37 of its own, the feed unit test 34 of 34, the transmit unit test 88 of 88 (with sequence_channel_reset, snapshot_resend and the tail sweep rows tail_early, retire_one_cycle_early_tail and retire_one_cycle_late; the whole table ran on commit f3eaa17, where 9 rows followed their rewritten lines and were each caught by `--only`, and the 7 rows whose lines commit ff0a651 rewrote again were each caught by `--only` on that commit, the other 81 rows were not run again there), the stage test 7 of 7 (four of them on the core and channel reset copies, on commit c2cfaff), the management unit test 1 of 1 (read_count_any, seeds 1 to 3) and the link unit test 20 of 20, run again with the bit-serial CRC (known issue 8) | `scripts/mutation.py run`, runs/mutation; `make -C tb/validator mutants`, `make -C tb/feed plants`, `tb/tx/run_faults.py`, `make -C tb/stages plants`, `make -C tb/mgmt plants`, `make -C tb/link mutants` |

### 4.4 Open

The items below are open.

| Item | Best figure | What limits it |
|---|---|---|
| Link and MAC placement regions | three floorplans (anchored flip-flops, link and MAC regions, link regions alone) did not legalise on the RTL of commit 41210cc; best routed figure with link regions, on commit 26e3b60: link word clocks 171.67 to 183.92 MHz, core_clk 89.31 MHz (-0.086 ns) | nextpnr's static placer sees regions only in its legaliser (doc/floorplan.rst section 3) |


## 5. Known issues

Each entry below is a missed target, a failing test, a part not yet built or
a weakness found by a probe or by reading the design.

1. Releases 1.7 (commit da85989), 1.6 (commit be56b74), 1.5 (commit 08d2738), 1.4 (commit 0b5478b), 1.3 (commit
   dc519a3), 1.2 (commit c73d712), 1.1 (commit 5a72cc6) and 1.0 (commit
   f709a6a) met every clock on all four seeds, but six release runs before
   release 1.0, two of the three trials before release 1.1, the first trial
   before release 1.2, the first two trials before release 1.4, both
   trials before release 1.5 and the first two before release 1.7 missed
   their target on one seed or more, and the placement of a
   seed changes with any change to the netlist. The image routes only with
   `flow/floorplan.py` (block RAM rows). The heap placer finds no legal
   place for some flip-flops, so only the static placer is used. A seed
   takes 30 to 103 minutes with four side by side (3,443 to 6,139 s in the
   release 1.7 run, seed 1 the slowest), and seeds of earlier runs
   took up to 3.5 hours (Release 1.0 Run Record, section 10). The A ports of
   every pair leave from the top left of the die and the B ports from the
   bottom right, so each pair's logic is stretched across the die, and the
   release rests on RTL register stages placed for that (doc/floorplan.rst
   section 5) rather than on regions.
2. Regions for the links' word domains and the MACs' output stages are not
   applied. Three floorplans did not legalise on the RTL of commit 41210cc:
   flip-flops bound to sites before placement (over 25 minutes), link and
   MAC regions (over 40 minutes) and link regions alone (77 minutes), all
   stopped in the static placer's final legalisation. The link regions
   alone had routed on commit 26e3b60 with link word clocks of 171.67 to
   183.92 MHz and core_clk 0.086 ns short (runs/full-image section 17). The
   cause was not found; both failing region trials also narrow validator
   1's RAM row. They have not been tried on the release RTL.
3. Release 1.7 keeps 5 % on every clock, but no clock keeps the third that
   the team aims to leave: core_clk runs 99.17 to 107.53 MHz (4.9 to 13.8 %
   above its 94.5 MHz target), tx_clk 145.82 to 149.01 MHz and the link word
   clocks down to 179.21 MHz. The worst core_clk paths are inside the units:
   validator 0's pipeline into its event queue's push register (9.57 ns,
   seed 1), a packer's closing state through its words RAM into the
   free-space sum (9.70 ns and 15 levels on seed 2), and pair 3's flush
   reset on seed 4 (10.08 ns, 9.04 of it route), which is the core copy or
   the discard request and so keeps a gate. The core and channel copies are
   placed beside their synchronizers in every trial, not beside their loads,
   because the request that all chains share holds them there, so the copies
   shorten the reset routes mainly by removing the gates that three units
   shared. The validators and link cores still merge their core and channel
   copies in one gate each. In release 1.6 core_clk missed its 5 % target
   on all four seeds (91.17 to 93.98 MHz) on the core reset's route from one
   synchronizer stage across the die, and the first two trials before
   release 1.7 missed on two seeds each (runs/release-1.7/record.rst,
   section 4). The validator path cannot take many more stages without
   growing the validator, whose growth bar leaves 220 LUT4.
4. The resources are above the customer's estimates, which are not targets:
   in the release 1.2 run the three validators take 26,691 LUT4 and 96 EBRs
   against 16,500 LUTs and 90 EBRs (routed count per hierarchy, known
   issue 22; each has its own 2,048-bit capture register, whose 32-to-1
   read select alone is about 1,700 LUT4), the management port 3,833
   against 3,000, and the full image 53,335 against 44,400. The feed
   buffers take all 9 EBRs of the encoder-and-packer line and the MAC line
   uses none of its 16.
5. Hold is checked by nextpnr only as violations; it prints no hold margin,
   and paths between unrelated clocks are not checked for hold.
6. The crossing check compares maximum routed delay only. The descriptor RAM
   and the reply length RAM are distributed RAMs read in the other clock
   domain, which the routed report cannot show as register paths; their
   bounds hold by design (written a full synchronizer delay before the count
   that publishes them) and are not measured.
7. The simultaneous-switching budget of bank 4, the link data eye and the
   RGMII budgets rest on figures marked as assumed in the Interface Budgets;
   the link eye margin is 217 ps of the 1.667 ns unit interval.
8. The link Murphi model runs at a FIFO depth of 2 with a credit of one
   less in every message, and keeps the write side's own lagging copy of
   the read count. It passes with two and with three injected faults, with
   every property, within the 300 s limit (169 s for three faults with
   liveness), and leaves out the validator, the eight-beat token write and
   runs of four or more faults (Protocol Models, section 2). It holds only
   with three time assumptions, which the Functional Specification, section
   3.6, states as bounds: the reads before a message's load are seen before
   the engine acts on it, a straggler of a word-domain reset is seen
   162.2 ns after the load, and a slot still on the link at a load is
   seen 368.9 ns after it, all against at least 5,986.7 ns before the
   marker that the message allows. The two-sample read-count agreement
   adds one word cycle to each. The model cannot check those figures.
   The link unit tests word_reset_straggler and rejoin_marker_in_flight
   measure them (64.5 to 95.2 ns and 148.0 to 300.0 ns after the load on
   seed 1, tb/link/README.rst), and reach the straggler only through the
   testbench's late-bit synchronizer model (83 of 749 runs over 40 seeds). Behind a held validator the FIFO
   fills to 126 records (unit tests held_validator_fill and
   crc_idle_full_window, top-level run held_validator). The drain test does
   not wait for the validator to take the last accepted record. If the
   validator holds that record until the new epoch's records arrive, one
   of them can find the FIFO full, which costs one more epoch and loses no
   record (Functional Specification, section 3.6). The link drain
   testbench in tb/validator drives it with the link receiver and a
   validator held by its stopped event output: one record of the new epoch
   finds the FIFO full, one further epoch follows and every record arrives
   once. Its lost-clock case (a lost clock reported with no word-domain
   reset) exists only at the link receiver's ports, and its marker-timeout
   case needs the validator held past the 91 us timeout.
   The link unit test's burst meets 9.375 M records/s only with the
   forwarded clock held at 300.12 MHz, one step above nominal. The planted
   row binary_count is stopped by the framer's full-flag assertion during
   training_power_on, after the every-cycle crossing check has printed its
   errors, and `make -C tb/link mutants` now counts it caught because that
   check runs through the whole simulation (20 of 20 caught, with the new
   row read_count_any).
9. The long rate runs hold the offered rate and the link burst to their
   bounds only with every link clock at or above nominal; the burst margin
   (9.376 of 9.375 M records/s) is only the link clocks' ppm. The
   pass-through rate run (long_pass_rate, about 3.05 M records/s offered)
   and the published feed update rate are reported, not checked against a
   bound.
10. A transmit reset cuts the frame in progress without TX_ER, leaving a bad
   FCS; the datagram is then sent again whole.
11. The snapshot walk runs only after the host sets snapshot enable, whose
    reset value is 0.
12. In the top-level testbench the word-domain and transmit resets are asked
    for by management frames and land about 1.5 us after the point a case
    names. Metastability is modelled only as a late bit: every crossing
    synchronizer except the reset synchronizers takes a bit that changed
    since its last edge late at random (LINK_CDC_JITTER and CDC_JITTER), and
    at the first edge after a stop, start or glitch of the destination clock
    it takes every changed bit late at random, as a runt edge can. On the
    release 1.2 RTL that mix showed the word side a read count of 65
    against 64 (link unit test, seed 9), a design fault now fixed by the
    two-sample agreement (runs/seed-regression/record.rst). The agreement
    protects against one mixed sample; two successive samples mixed to the
    same wrong count are not covered, and are not reached by the model. The
    release 1.1 failure of marker_lost_timeout on seed 15 was a testbench
    fault, a lane slip of four bit-times where three are allowed, now
    fixed. CI runs seed 1, and `make regress` the seeds of section 3.
13. Not tested: the items listed as planned in the Design Review. At the
    top level the 2^20-cycle PHY reset hold is seen at the pins only after
    power-up and only on the pass-through image (pass_phy_reset_hold,
    released 2^20 + 6 core cycles after the power reset, 11.7 ms simulated
    in 141 s); its release after a host core reset and the outputs'
    following of PHY_RESET are tested in the management unit test only.
    Requests dropped on a full management receive buffer are driven at the
    top level by mgmt_receive_full (known issue 37).
14. The netlist smoke test and the four-state run are release checks outside
    CI, run on one short case per image. The netlist keeps no rec_valid or
    rec_ready, so record delivery on the full netlist is checked through the
    validator's first pipeline stage, one cycle late, with the record read
    from the record stage in front of the validator (book_rec), and not for
    records taken during a channel reset; the FIFO-count and entry-during-reset
    checks are left out on both netlists. The four-state run compiles the
    RTL in Icarus 13 only after the rewrites of tb/netlist/icarus_sources.py,
    and parts of the register bank and the validator are written in the
    forms Icarus accepts. The netlist build leaves out the crossing Gray-step
    assertions (GATE_NETLIST), so the smoke case does not check them.
15. The trade entries rest on the checks below, each with a limit. The
    trade_forwarding case infers consecutive slots from the issue times at
    the validator's input (under 120 ns apart) and does not see the
    forwarding selects. At the full link rate 24 of 114 pairs on channel 0
    issued two slots apart. A snapshot or host write of an instrument can
    never issue in the slot directly after a trade of that instrument. The
    validator unit tests show both issuing in the second slot with the
    request waiting for the first, and another operation placed in that
    first slot is not driven. The final-snapshot check runs only in
    trade_rejects. long_worst measures latency on only 6 datagrams, because
    its ports are busy by design, and is held to the feed bound instead. The
    encoder's Trade unit cases hold ent_ready high, so the packer's four
    bytes a cycle is not in them, and the encoder keeps only two cycles of
    its eight-cycle slot spare on alternating entries. The stimulus engine's
    random cases inject a reject in about 0.5 % of records, so reasons 8
    and 9 are rare there (the trade cases and tests/test_trades.py send
    each), and its bad trades always miss the price by one tick. The Python
    model has no register map, so TRADES and VERSION are checked only by
    the top-level runner. tests/test_trades.py reads internal names of the
    model, which a rename breaks rather than hides.
16. A host write's two row writes (cycles 25 and 41) cannot be seen at the
    validator's ports; the unit test shows only that both rows have landed
    by the first slot after the write. Forwarding from a write of any age
    instead of the slot directly before would differ only after a start of
    day or a reset, which two unit tests cover.

17. The transmit unit's planted-fault table (`tb/tx/run_faults.py`, outside
    CI) catches 75 of its 75 rows at the error limit of 2,000,000 on the
    transmit RTL of commit 81bece3 (506 s with four jobs). A one-byte-short
    gap (short_gap) is equivalent at the ports, because the idle state's
    wait for a retire in flight holds the 12-byte gap on its own. Only the
    reader's phase-end assertion catches it, and the fault moves the first
    frame after a transmit reset from 23 to 22 tx_clk cycles, within the
    specification. It stays listed, and the row payload_flag_phase_inverted
    was drawn in its place (tb/tx/README.rst, section 5). Two checks of the
    testbench were tightened on the way (no_accept_in_flush,
    backpressure_seen). The one-bit-step assertion does not see a clear
    from a count whose Gray code is one bit from zero (3 to 0 on
    pass_channel_reset), which the reader's pointer assertion catches for
    the feed pairs only.
18. The routed timing of the full image changes from seed to seed by up to
    15 MHz on core_clk and 30 MHz on tx_clk with the same netlist (commit
    9a32dd8, runs/full-image section 12), because
    the worst paths are long routes whose length depends on where the
    placer puts units that the floorplan leaves free.
19. A start of day that begins inside an engine message closes that
    message's open datagram with its own entry, so the message goes out in
    two datagrams. The host is expected to send it before trading, with the
    engine quiet. The datagrams closed by records that wait out a start of
    day are not held to the 1 us bound, and the top-level latency check
    leaves out the 24 records of start_of_day_books that wait.
20. The start of day against a stopped encoder is driven by the validator
    unit test with one filling of the event queue (17 records). The planted
    row no_issue_stall_start_of_day fires the queue's push-when-full and
    the start-of-day room assertions in that committed run.
21. The top-level walk-order check takes an instrument as rightly skipped
    only if its channel was in reset while the walk stood at it, from the
    testbench's log of the walk's steps, and requires one frame on A3 and
    B3 for every snapshot taken, in order. It failed on a walk planted to
    skip for 64 cycles after a channel reset and on a doctored frame list.
    On the gate netlist there is no walk log, so the netlist smoke test
    allows no skip at all.
22. The growth bar of the validator and encoder is judged on each unit
    synthesized alone (`make growth`). The routed counts per hierarchy of
    `scripts/hierarchy_report.py` are reported beside it only, because a
    cell is assigned to a hierarchy by its name, which Yosys derives from a
    net next to the cell. In seed 1 of the commit 9a32dd8 sign-off
    (runs/full-image section 12), 1,459 of the 32,341 flip-flops whose
    source file Yosys kept were named after another unit, and 1,590 LUT4 of
    carry chains renamed by nextpnr were counted as other.
23. A release stage is redone when its input files or the version of a
    tool it runs change (Yosys, nextpnr, ecppack, Verilator, Icarus,
    Python). The stamp does not cover the C++ compiler that Verilator
    calls or the version of the SystemVerilog front end inside Yosys
    beyond Yosys's own version line.
24. The feed pair alone meets its 167 MHz tx_clk margin target with the
    reader's phase ends decided a cycle ahead (169.15 to 187.79 MHz on
    seeds 1 to 4, tb/tx/ooc.sh on commit de9b6dd with the reader of commit
    9dc7fed), by 1.3 % on seed 2. The worst path of every seed is a feed
    buffer EBR output (4.26 ns clock-to-output) routed to the reader's bank
    register. The pair was not timed alone again with the skid buffer and
    the packer's ready copies.
25. A count cleared by a reset together with the synchronizer that captures
    it (record FIFO, management receive and reply counts) relies on both
    resets arriving before the next destination edge can use a mixed value.
    The reset paths have no routed bound, so this is held by design and not
    measured. The transmit test close_before_channel_reset places a close in
    each of the last core cycles before a channel reset, at 18 clock phases,
    and found that the reset cleared the pending write of the closed
    datagram's count word; the buffer write stage is now kept out of reset.
    The branch in which such a datagram is sent whole after the flush was
    reached only with a planted hold, and the margin that keeps the RTL out
    of it is not measured.
26. The timing changes since commit 2286885 rest on registered copies of
    combinational terms, each held by an assertion in simulation that a
    planted change made fail: the link framer's frame-decision terms, its
    evaluation, its Gray write count plus one and the full flag, the
    packer's retire word count, and the reader's first word address and its
    header and payload flags. The packer's retire word count assertion now
    compares in every cycle outside reset. Synthesis folds the retire word
    register into the words RAM's read port and moves it to the read
    address, so that stage does not exist in the netlist; keeping the words
    in flip-flops instead gave no better timing (feed pair alone, core_clk
    122.65 to 130.99 MHz). The added stages add 32 ns to every
    datagram's latency (worst 649.4 ns in the release's long runs).
27. The back channel's CRC-32C byte step (six LUT levels) missed the link
    receiver's 200 MHz margin target alone on seeds 1 and 4 of commit
    6e927de, and in the full image of the first trial before release 1.4
    it set link 0's word clock at 156.99 MHz on seed 1, below the 157.5 MHz
    target. The CRC is now taken one bit a cycle with no enable (commits
    d3bf358 and 2290614); a first bit-serial version with an enable on 128
    flip-flops routed that enable at up to 8.3 ns and failed three seeds of
    the second trial. The link receiver alone with the new CRC reached
    214.78 MHz on its word clock after routing, seed 1 (`make -C tb/link
    timing`, margin target 200 MHz).
    Link 0's word clock was the lowest of the three in the first trial
    also on the word framer's deskew and frame decision paths (161.39 and
    166.53 MHz on seeds 3 and 4).
28. A pair built with ROUTE_STAGES above 1 sends back-to-back frames with a
    gap of 11 + ROUTE_STAGES bytes, because the reader waits for the frame
    before to retire; with ROUTE_STAGES 2 the transmit unit test fails
    line_rate_gap and first_cycle_after_tx_reset. Every pair of the image
    uses 1, with no spare cycle between the retire and the idle state, and
    the testbench builds only 1.
29. The record stage between each link core and its validator delays a
    record that reaches it in a slot cycle by one slot (up to 89 ns). A
    record taken into the stage in the slot after a refused host write to
    its instrument can be overtaken by a start of day and then sees the
    cleared book; the specification allows it, because the record was not
    yet issued, but the link had already handed it over.
30. The fourth bit of a stored reason is kept in a spare bit of the
    validator's sequence block RAM, which the reset sweep does not write, so
    a stored reason whose low three bits are 7 is read as reason 7 whatever
    that bit holds. A future reason 15 could not be stored.
31. The trades and the first-cycle accesses of the resets rest on the
    top-level runs. About half the records around the channel, core,
    word-domain and transmit resets of the short set are trades. After a
    channel reset only the snapshot walk can offer a transfer in the first
    cycle, and the run channel_reset makes it do so with a host channel
    reset that the testbench forces for one core cycle at a phase of the
    walk that it computes from the walk's state codes and the measured
    reset length. A renumbering of the walk's states needs the testbench
    changed with it, and the resets asked for by management frames reach
    the first cycle only by chance. The transmit reset's first cycle is held
    by the resent frame starting 12 to 24 tx_clk cycles after the release,
    whose upper end is the measured 24 cycles, so one more register stage
    on that path fails the check. The validator unit test sends no trade in
    its own mid-traffic reset tests, and its trace check and planted faults
    use seed 1 only.
32. After a channel reset the feed pair takes its first entry 8 core cycles
    after the reset ends on an idle pair (transmit test
    chan_reset_pointers_at_5, printed, not checked). The skid buffer in
    front of the packer raises its ready one cycle after the packer's run
    state is entered.
33. The encoder alone reached 124.94 MHz on seed 1 against its 120 MHz
    margin target (release 1.0 130.92 MHz), on the gearbox's fill and length
    path, which the trade change does not touch. Its LUT4 count rests on
    synthesis merging the identical chunks of the BookUpdate and Trade
    builders.
34. The request stages beside the validators offer a request only once, but
    the walk holds its request two cycles after the take and the register
    bank one, while a validator takes only at slot starts eight cycles
    apart. A stage without its spent flag therefore passes every top-level
    run. The stage test drives one stage alone with a requester that holds
    its valid up to 20 cycles past the take, and its planted row
    stage_no_spent fails there. In the top-level runs the take assertion was
    seen to fail only on a stage that latches its valid, at the walk's first
    request. The host-write stage's assertion has
    not been seen to fail on its own, and the runner does not check that a
    snapshot is taken inside a full-rate burst (25 such takes were counted
    by a logging copy of the testbench).
35. The stage test stops tx_clk by forcing the transmit PLL's output low. It
    does not cover the routed delays of the 13 reset copies, which have no
    bound, or a power reset with tx_clk stopped. That the copies are kept
    through synthesis is seen in the netlist (13 kept flip-flops) and not
    checked by a test.
36. The snapshot walk sends each state's chunks from a register table from
    the state's second cycle, so every instrument takes a few cycles more
    than before. The snapshot port is the walk's limit, and the walk rate
    itself is not measured.
37. The Functional Specification does not give the depth of the management
    receive buffer, so the management unit test checks that a burst of
    requests faster than the port serves them loses whole requests, counted
    in DROPPED_FRAMES, and serves the rest in order, but not how many are
    lost. The RTL holds four frames, and four of eight were dropped. The
    top-level run mgmt_receive_full checks the same way, with the same
    result (DROPPED_FRAMES 0 to 4).
38. The management and stage testbenches draw their timing from the seed
    (runs/seed-regression/record.rst, section 5), with these limits. The
    management testbench never stops the receive clock, which only
    tb_rx_stop does on the receiver alone, and no drawn stop is longer than
    the monitor's 711 ns, so the receive reset is never reached there. Its
    burst gives the same result on every seed (requests 0 to 3 served, 4 to
    7 dropped). The drawn receive clock offset is constant, with no wander.
    The stage testbench's reset checks count tx_clk edges, so the release
    edges are the same on every seed. Half of the feed runs (those without
    stalls) still repeat on every seed, beside stalled twins that the seed
    drives.
39. The member recovery rests on the decoder and the testbench's captures
    only; no capture from a real network card has been decoded. Cases that
    the Functional Specification, section 10.2, allows and that no run
    reaches remain. A feed that is up with highest number L misses a power
    reset only when the new datagrams 0 to L - 9 are all lost on every feed
    that is up, nine in a row for L = 17, and the old books can then stay
    good from e = 18. Two power cycles whose numbers overlap (a power reset
    within about 8 datagrams plus the later feed's lag after the previous
    one's last restart copy) take the later feed's datagrams from before
    the second power reset in the new numbering; after a start of day in
    the earlier cycle the books are shown good with that day's books for up
    to the later feed's lag while the publisher holds them quarantined. The
    decoder unit test of that case (test_overlapping_power_cycles, start of
    day) is a listed miss, marked as an expected failure. The member runs
    leave both residuals out of their removals. While a resync batch cut by
    the 64th entry waits for its next datagram, the member shows the
    instrument with its old book, which the publisher has already replaced.
    The plain decoder (mdp/decoder.py) used by the testbench's own checks
    merges the A and B feeds without capture times and does no recovery.
40. W is the capture-to-pins bound of 30,793.9 ns plus a member skew of
    10 us between the earlier feeds of two pairs, which is assumed; the
    member corrects the later feed of each pair by its measured lag. A
    snapshot feed whose lag was never measured is taken as lagging by T, so
    a never-measured lag above T on a snapshot pair whose other feed is down
    can still let a snapshot captured before a gap through (design review
    finding A3); no run constructs it. The long run long_full_books
    measures only the first term and the cycle. Its full-book snapshot
    frames are up to 408 bytes against the 415 bytes of the Interface
    Budgets' bound, because its books do not fill all 16 levels with the
    longest prices. The hold bound of (1 + L) cycles is loose on the short
    set, whose runs last well under one cycle, and the member runs count
    restart windows that open within W of each other once in L, or the 17
    power-up restart datagrams would loosen it about eighteen times.
41. The crossing arguments for the transmit and core read counts rest on
    the assumption that tx_clk and core_clk come from a locked PLL and do
    not glitch while their reset is released; a PLL that loses lock without
    a reset is not covered (doc/clocking.rst).
42. The link unit testbench and the link drain testbench include one
    engine model, lane driver and back-channel receiver
    (tb/link/link_engine.svh). The file compiles only inside a testbench
    module that declares the pins, expected_record() and WINDOW, and both
    testbenches still keep their own pin declarations, link_rx instance,
    result tasks and delivery wait. At time 0 the lane driver takes its
    first word before the test sequence sets engine_frame_pos, so one word
    of the unset frame buffer (zero in Verilator) goes out while the word
    domain is held in reset. Verilator runs the two initial blocks in that
    order, and another simulator may not.
    The sharing left both testbenches' logs and the hashes of their pins
    unchanged on 12 seeds, checked with a probe that the repository does
    not keep (tb/link/README.rst, section 7).
43. The snapshot pair's discard and restart mark rest on these checks, each
    with a limit. The walk hold and the dropping of the walk's entry sit in
    the top level and the snapshot walk, so only the top-level runs drive
    them; the transmit unit test emulates the walk. The restart mark is owed
    from every core reset until a datagram of pair 3 retires outside a
    flush, and a discard while it is owed sends it again, so a member can
    see it twice; no run shows the double mark, and the walk check allows
    one extra mark per transmit reset. A port disabled while the mark is
    sent misses it, and a mark retired with both ports disabled is not sent
    again; neither is driven. A transmit reset so short (a PLL lock glitch)
    that a datagram closed just before the discard request crosses goes out
    after it can put a snapshot ahead of the resent mark; no run reaches it
    and its age is not measured. A stopped or glitching tx_clk is not
    simulated at the top level, where the transmit PLL's lock is forced low
    with the clock running.
44. The restart copies and the testbench's view of them have these limits.
    Both ports of a pair take the same transmit reset, so no simulation
    shows one port finishing a frame that the other loses; the run
    tx_reset_in_flush writes the cut frame whole into port B's capture
    instead. A channel reset and a transmit reset during the 17 copies are
    each driven at one place on seed 1 (channel_reset_in_copies,
    transmit_reset_in_copies), and the reference model knows the place only
    from the case; a core reset during the copies is neither modelled nor
    driven. A reset between the packer's take of a copy and its close loses
    that copy, so the copies end at 15 and nine datagrams lost in a row are
    then enough for the power-up residual; this is not modelled. On the gate
    netlist the testbench has no retire or placement log, so no datagram may
    be missing there, the pair 3 number check is skipped with a note and the
    new placed-reset cases do not run.
45. The member decoder tests are run against 45 described substitutions in
    mdp/member.py by tests/test_member_mutants.py, one broken rule each. A
    row is caught only when every test that it names passes on an unchanged
    copy and fails on the mutant by an assertion, and each original text
    must start exactly one line of the decoder. On commit 08d2738 every row
    is caught (`python3 -m pytest -q tests/test_member_mutants.py`, 46
    passed with the control test). Seven rows added since release 1.5's
    first run plant the rules that the feed recovery model and that run
    forced (a gap at once beside a down feed, a twin with no L or the twin
    of a join on a restart datagram not behind, the behind test as L - n,
    the in-time test by the other feed's L, held entries older than W
    applied at a load or one exactly W old discarded). Fifteen rows
    break the restart rules of the released decoder, carried over to the
    per-feed arbitration of the Functional Specification, section 10.2.
    That section has no copy window of d from -8 to -1 against e, so the
    row of that window, now copy_window_unbounded_per_feed, breaks the
    per-feed go-back of more than 8 below L_f instead. The other 23 rows
    break the per-feed rules: the sign boundary one step late, going back
    measured from e (the release 1.4 rule) or at exactly 8, a held number
    that is not taken as a copy, the release of the hold in order, the gap
    when both feeds have passed e, T as a member setting, a feed
    going down and losing its L, a feed behind a restart, the join when
    both feeds are down, the lag correction of snapshot and gap times, and
    a snapshot judged when it leaves the hold.
    The catch has these limits. A sweep of hand-written mutants that the
    repository does not keep, made before the last changes of the rules,
    found no passing test that caught a mutant of these rules; tests for
    each were added since, but no row of the table plants them: the gap
    declared when T has passed since the first held datagram arrived, a
    copy that arrives exactly T after its twin's copy taken as in time, a
    feed going down by what it delivers from t to t + T and not by L_f, a
    down feed coming up only with a datagram in time, a new join after both
    feeds went down, the other feed up with no L after a join, and each of
    the two tests by which a feed behind a restart reaches it, taken alone.
    A later operator sweep (scripts/member_baseline.py --mutants) left 144
    of 449 mutants alive, not classified. In the three passing
    tests read that reach the hold expiry (the silent feed's gap, the gap
    timed by the held datagram and the expiries across pairs), the silent
    feed goes down at the same time and declares the gap itself. The discard
    of a snapshot for an event declared while it waited in the hold changes
    no test's outcome. By reasoning it decides only where the lag taken off
    a channel datagram's capture time exceeds the lag taken off the
    snapshot's by more than W - T (30.8 us), which no test reaches. The
    mutants are written by hand, not drawn from a list of operators, and the
    27 rows in the pair arbiter stop matching when it is rewritten and fail
    until they are carried over. The verdict case for d = 0 fails only in
    its setup, because every datagram before it is at d = 0 too, so its row
    also names test_arbitration_of_a_and_b, which checks that verdict
    itself. On a channel pair a restart datagram differs from others only in
    the restart count and the log, since its effect is that of its entry, so
    a wrong restart test is caught by the count alone. The batch-first case
    of a batch older than a snapshot and the case of the all-quarantined
    entry among others were given the checks that their first mutants
    passed. The three rewritten member restart tests fail on the release 1.3
    decoder by book state only in their wrapped-count and power reset cases.
    In their channel reset cases release 1.3 gives the same books and is
    told apart only by its restart count.
46. The reproductions of the release 1.3 faults (runs/release-1.4/
    reproductions.rst) have these limits. late_join_lowered_resync ends
    588.8 us after the join, so on the release 1.3 member the instrument
    stays unknown to the end of the capture but no run passes its recovery
    bound; the blocked recovery past the bound is shown by the decoder unit
    test only. tx_reset_snapshots_queued sends snapshots 55.9 us after their
    capture on the release 1.3 RTL, and a member loads them after W, but the
    case changes none of those instruments after the capture, so no wrong
    book is reported there; the wrong book of that finding is shown by the
    decoder unit test with the review's datagrams. Release 1.3 captures are
    decoded by the member runs only with the expected power-on changed to
    one restart datagram, which the runs have no option for. The long
    set's rate table in long.rst does not list long_restarts, whose figures
    are in its line of summary.json and in the run record.
47. Design review finding A2 (a join opens no W window) is not a fault of
    the member of release 1.4, whose first datagram of a channel pair
    already opens the window (Functional Specification, section 10.4). The
    short run join_after_lowered_resync, a join at the datagram after a
    resync that lowers instrument 40 from 500 to 400 with the snapshot of
    500 still queued, passes on that member, which discards the snapshot
    1,944 ns after the join. It fails only on a member whose join opens no
    window, and no decoder test can fail on the release 1.4 member for this
    case. The snapshot follows the join by only 1.9 to 2.0 us on seeds 1 to
    3 (tb/top/README.rst, section 7).
48. Two power cycles overlap in power_reset_restart, whose power reset
    comes four datagrams after the last restart copy of the previous cycle
    (a start of day at 17 and updates at 18 to 20). The Functional
    Specification, section 10.2, lists this case. At a skew of 18.3 us (B
    later) the later feed's datagrams 19 and 20 of pair 2, sent before the
    reset, are taken in the new numbering, because 19 lies within 8 of the
    leading feed's number since the reset, and the decoder and the member
    runs' rules agree on every decision. Their updates are of instruments
    that the new cycle has quarantined, so no book is shown good, and the
    member runs report such datagrams as the residual case and do not fail
    the run. A datagram from before a power reset that lies further above
    the new numbering still fails it: a copy of the decoder whose feed
    behind a restart also changes over by an L set from e applies snapshot
    datagrams 818 onward of pair 3 and fails 6 decodes of the run. No run
    drives the overlap with a start of day inside it, where the
    specification allows the old day's books to show good for up to the
    later feed's lag. The residual of a power reset whose restart datagrams
    are all lost on every feed that is up stays out of the power_restart
    removals (copies 0 to 15 in power_reset_restart).
49. The member runs' rules (tb/top/arbitration.py) read the Functional
    Specification, section 10.2, where it leaves a choice, as tb/top/
    README.rst, section 5.2, lists: a feed delivers a number when it takes it
    above its L (a resend asks its twin for nothing, nor does a copy on a
    feed that is up), a down feed's datagram is in time when the twin
    delivered its number at most T before, or has not delivered it while
    the member still expects it, and requests pending at a lost restart or
    join lapse. The decoder shares these readings. Its first reading of the
    in-time test (above the twin's L) was found by the decoder tests written
    from the specification, by the member runs' rules and by the feed
    recovery model (F7) at once, and was changed on commit c2fd923. The
    decoder once decided whether a feed delivered nothing in the T before
    its twin's number when the twin's datagram was offered, so a datagram
    captured at the same nanosecond but offered after it was missed; it now
    judges that at the deadline, and the rules' unit test of the case
    passes. The member runs take about 150 s a seed of the short set with
    two processes and 860 s of the long set with four, and CI runs all
    eight skews of every run.
50. The member decoder (mdp/member.py) has these further limits. A feed
    behind a restart whose new datagrams lead its twin by more than eight
    stays behind while the channel is busy, so the pair runs on one feed
    until the next quiet moment. The same holds for the other feed after a
    join on a restart datagram, where that feed leads by more than eight
    datagrams (a capture that starts inside the restart copies with the
    earlier feed more than 5.4 us ahead), and a loss on the joining feed is
    then a gap. The measured lag keeps its last value
    across an outage, and numbers are matched for it over the last 4,096 of
    each feed. decode_pair ends at the last captured datagram, so a datagram
    still held by the arbitration then is never applied. A never-measured
    lag above T on a snapshot pair whose other feed is down is the remaining
    case of design review finding A3 (known issue 40). The rules were
    settled in several steps while the decoder and its tests were written,
    and the cases that decided each step are kept only as decoder unit
    tests.
51. The feed recovery model (Protocol Models, section 7) follows section 10
    of the Functional Specification as it stands on commit 58063c5, whose
    rules for a twin with no L, a join on a restart datagram, held entries
    older than W at a load, the start of the recovery bound, a copy that
    asks for nothing (F6) and the in-time test (F7) came from its
    counterexamples. It does not reach the two remaining cases of section
    10.4 (known issue 52). It runs at small sizes (one or two events, at
    most two losses, one or two instruments, one power reset, one entry a
    datagram, fixed path delays), checks recovery by a bound rather than
    rumur's liveness pass, checks the gap property on the channel pair
    only, does not reach both feeds down after each path failed in turn
    across a power reset, and leaves out the restart mark sent again after
    a transmit reset and the restart copies left to a reset during them.
    Its runs with two events and one loss are outside `make model`. The
    model was written after the decoder had been changed, not before. `make
    model` on commit 58063c5 passed all 36 checks (runs/model/record.rst,
    section 8.5).
52. The Functional Specification lists cases in which a member can show a
    book good while it differs from the publisher's. Section 10.2: the
    numbers of two power cycles overlap after a power reset within about 8
    datagrams plus the later feed's lag after the previous restart copies
    (known issue 48), after the count wrapped to 0, or with the count that
    far either side of 2^31. Section 10.4: an entry
    held from a datagram that arrived within W before a snapshot, followed
    by a lowering resync lost on both feeds and no later datagram before the
    load; and a snapshot that overtakes an update and a later lowering
    resync of the same instrument. The decoder tests keep a strict expected
    failure for the overlap with a start of day, for the wrap and for each
    case of section 10.4 (tests/test_member_arbitration.py
    and tests/test_member_recovery_rules.py), so that a change that closes one shows.
    The overlap either side of 2^31 has no such test, and neither case of
    section 10.4 is driven by a top-level run.
53. The case that the Functional Specification, section 10.2, gives for a
    copy on an up feed asking for nothing (a join on the later feed's last
    datagram before a power reset, that feed lagging beyond T) is not
    reached in continuous time. The join itself asks the leading feed for
    its number, and that feed, silent in the T before the join and with no
    number at or above it to come, goes down T after the join. Its restart
    copies are then a down feed's copies, which still ask the later feed.
    With B 15 us late and the join on B's 5000 (tests/test_member_recovery_rules.py,
    test_join_on_the_later_feed_before_a_power_reset), B's 0 is a lost
    restart when A's 0 comes within 5 us of the join. When it comes 6 us
    or more after, B goes down before its own 0 and the pair joins again on
    a later datagram (15 to 21 of the new numbering at line rate). Where
    that is after the new start of day (A's 0 6 to 8 us after the join),
    the channel's instruments wait for their snapshots. The decoders of
    commits 9bf2e9f and 58063c5 gave the same verdicts for A's 0 at every
    whole microsecond from 1 to 40 us after A's 5000, and the test passes
    on both. A copy of 9bf2e9f whose join asks nothing, with A's 0 15 us or
    1 ms after the join, took B down, applied no datagram after 5000 and
    kept the old day's books good, and the same copy of 58063c5 took B's 0
    as a lost restart. After that lost restart A, 22 frames
    ahead at line rate, is behind the restart and its datagrams are
    discarded until it comes within 8 of B's L, so a loss on B meanwhile
    is a gap at T.
54. After a transmit reset the management transmit side starts its next
    frame 9 idle bytes after the previous one ended, when a reset of four
    cycles cut that frame, and 9 to 11 bytes after a whole frame when the
    reset falls just after its last FCS byte. The feed ports keep a full
    12-byte gap after a transmit reset (Functional Specification, section
    6.4), and the specification gives no gap for the management port. The
    management unit test prints the shortest gap and does not check it.
55. The counts that a reset keeps step only from flops that the reset does
    not clear (Clock and Reset Plan, section 5), and `make resets` checks
    that rule on the gate netlist. Its 718 waived findings rest on two
    arguments that no tool checks. The data registers listed in
    flow/reset_waivers.txt are taken, from reading the RTL, to be loaded
    again before they are read after every reset. The core-domain state kept
    through a channel, core or pair 3 discard reset (the snapshot walk, the
    link status, resync and reject-log registers of the management port and
    the power-up copy count) sees those resets change its inputs only a
    routed delay after a core_clk edge, because each reset leaves a core_clk
    flop, and nextpnr does not time that delay through the asynchronous set
    of the reset synchronizer. A reset that lands inside the setup window of
    the one edge at which a frame's last FCS byte enters the MACs' last
    output stage (feed) or the output cells (management) can still resolve
    differently in the frame's flops and in the retire flag; the count stays
    whole, but the frame can then go out once more or be cut and counted,
    which a member sees as a copy or a gap. The check names a bit by the
    deepest and widest net that holds it, which is sometimes a port of the
    module that reads the register (link0.core.write_count_sync.d for the
    Gray copy of the record FIFO write count).
56. The capture-to-pins bound of the Interface Budgets, section 7.3, takes
    201.9 ns from the transmit unit test latency_idle_port, but that test
    measures 217.5 ns (27 tx cycles) on the RTL of commits d0a0135 and
    f3eaa17, which has the skid buffer that the Interface Budgets, section
    2, add in front of each packer (11.1 ns). With it the bound is
    30,809.5 ns and W would be 40,809.5 ns, 9.5 ns above the 40.8 us that
    the Functional Specification, section 10.6, gives and that members use.
    The measured capture-to-pins time of the long run long_full_books stays
    far below either figure. W is left as specified.
57. The host core reset starts 32 core cycles after the sent count of the
    reply to its CONTROL write comes back, and those cycles are counted only
    while the sent count equals the number of replies committed up to the
    write. A reply that retires in between moves the count past it, and the
    reset then waits until the 16-bit count wraps; no test sends a reply behind the
    CONTROL write within those cycles. A core reset also holds the
    management PHY in reset for 2^20 core cycles (Interface Specification,
    section 4.1), so on a board no request reaches the port within 11.7 ms
    of a core reset, which the Functional Specification, section 8.4, does
    not say. The management unit test has no PHY and measures the loss
    window at the pins of the port alone (tb/mgmt/README.rst).
58. The member decoder declares a gap whose hold expires at the arrival
    time of another datagram within the offer of that datagram (mdp/member.py,
    the settle step of each judgement). If the missing datagram's copy on
    the other feed arrives at that same nanosecond and is offered after it,
    the decoder discards it as a copy while the rules of the Functional
    Specification, section 10.2, would take it in time. No run has built
    that tie; the member runs' check of snapshot loads at such a tie follows
    the rules' next step (tb/top/member_runs.py).
59. The core and channel reset copies rest on these checks, each with a
    limit. The stage test runs the pass-through image, so the copies that
    serve the validators (core copies 3 to 5, channel copies 1, 4 and 7 beside
    the validators) and the snapshot publisher (core copy 10) are simulated
    at their loads only in the top-level runs of the full image, and the
    back channel's word reset copy only in the link unit test and the
    top-level runs. The copies release on one edge only because every
    request of the core and channel synchronizers leaves a core_clk flop;
    the transmit copies keep the shared form for that reason. The stage
    test's plants name a copy by its synchronizer's copy count (13, 12 and
    3), so equal counts would make a plant hit two synchronizers.
60. The event queue's mark change was proved equal to the old queue by an
    SBY k-induction run outside the repository (runs/release-1.7/record.rst,
    section 4); the push register that followed changes the queue's timing
    and rests on the unit and top-level tests, whose push-into-full
    assertion moved to the registered push. The validator's start-of-day
    assertion still reads the queue's full flag in the cycle of the push,
    one cycle before the event enters the storage.
61. The netlist smoke wrapper reads each channel reset from the last flop
    of its link copy, found by the instance name
    clocks.channel[n].chan_sync.copy[0].stage[2].flop, because the gate
    netlist keeps no net named chan_rst. A renamed instance stops the smoke
    test with a missing probe rather than passing.
62. The kept flip-flop cells of the reset copies and the back channel are
    written out in four places. A wrapper module around them made
    nextpnr-ecp5 0.11.1 stop packing the pass-through image with 58
    "$PACKER_GND_NET user port M connected to incorrect net" errors, one
    for each wrapped cell whose input is another flop, so it was dropped.
