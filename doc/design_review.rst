=============
Design review
=============

The plan of the planner and the test chip was reviewed before any design
work, by reviewers who had no part in it and were given only the
requirements and the plan. They tried to break it by working concrete cases
through it step by step and by recomputing its budgets, all by reading and
arithmetic. Nothing was run. Only faults that could be shown with a failing
case were reported. Rows 1 to 12 come from that review, and rows 13 to 17
from a second review of the same kind. Later changes to the architecture are
reviewed the same way and add rows here. Rows 18 to 25 come from a review
of the interface budgets and rows 26 to 36 from a review of netlist drops
and of the release-two drop. Those two reviewers could also run the tools
on scratch copies of small test chips, and most of their cases were shown
that way. Rows 37 to 41 come from a review of arrangement B's plan by
reading and arithmetic, before B was drawn, and rows 42 to 46 from a review
of the drawing itself (arrangement file, top generator, seam mappings, link
paths and tie outputs) on scratch copies, with a stand-in B of buffer-only
masters and no SRAMs. Rows 47 to 49 were found in judged full-size runs,
not by a review.

The reviewers also confirmed three points. With the stock track offsets no
footprint keeps both pin layers of one direction on track under mirroring.
Arrangement A's home links and both chain directions can be carried
consistently in every copy, with S-to-E and E-to-S core channels or their
mirror pair. One configuration chain fits in the order s2, c0, s0, c2, s3,
c1, s1, c3.

The interface budget review also worked these cases through and found them
sound. A port whose neighbour differs between copies and a mirrored copy
are budgeted copy by copy and merged by master port, which the merge tests
of ``interface_budget.tcl`` cover. A channel port keeps its channel budget
and gets no interface budget, and a net through channels counts them in its
input share (the fourth planned run of arrangement A, whose plan has both).
An uncore-launched path into the core measures its shares from the launch
clock pin, so a launch at either core edge gives the same split (that run).
A port fed from a chip port enters the hold merge at 0 (row 20). A drop
that changes a neighbour recomputes the budget (row 27).

"Not built yet" marks a covering test or run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The chain link from s2 east to s0 west passes through c0. The planner
       gave c0 channel ports but wrote no top netlist, so the top still joined
       s2 to s0 directly, the pins on s2 and s0 never touched, and flat timing
       saw a net of zero length.
     - serious
     - The planner writes the rewired top netlist, the top floorplan with
       every chip port on its partition pin, and a top SDC fragment. The
       flattened edited chip is proved equal to the flattened original.
     - reduced chip in CI (``tests/reduced/run.sh``: replay, ``pinplan
       check``, the flattened proof); at full size, the flattened proof of
       each plan and signoff's routing check of the planned top of
       arrangement A (0 open nets of 2,605)
   * - 2
     - The prototype route from s0 to s3 bends through c1, while channel
       consistency sends the link through c2. Ideals were taken on the
       route's segments, so the segments in use had none, and the cost and
       the four-track reason were undefined for every channel port.
     - serious
     - Paths and channels are chosen first. The ideals are then computed on
       the chosen segments and clipped to their legal span.
     - planner tests ``ideal.tcl`` and ``plan_square.tcl``
   * - 3
     - Every partition-crossing path ran on ``uncore_clk`` with two core
       periods. With the core period T near the core's limit, a home or
       chain link of about 0.3 ns had about T of slack, so the baseline had
       no negative slack and a 25% cut in TNS could not be measured without
       padding.
     - serious
     - The core side of the home link runs on ``core_clk``, and the link is
       a synchronous two-to-one pair timed at one core period. The interface
       shares are set so that the baseline lands in the required band with
       no added logic.
     - partition-crossing WNS of the baseline run on arrangement A (see
       runs/)
   * - 4
     - Area and equivalence were judged on the planner's Verilog. The stock
       placement removes its buffers and buffers the ports, so a channel's
       two BUFx2 (0.146 um2) become three or four flow buffers (0.219 to
       0.292 um2) in the final netlist.
     - serious
     - The area bar counts the cells on the channel paths of each final
       netlist. Each final master netlist is proved against the original
       with its channels added as wires.
     - planned run of arrangement A: channel cells counted in the final
       core netlist (none were left), the plan's proofs at full size, and
       signoff's equiv of each final master against the plan's netlist
   * - 5
     - Arrangement B could not be built. Slices enclosed by cores get no
       clock, reset or memory port from the die edge, and an R0 core above
       an MX core faces itself on S, so that side carries no directed net.
     - serious
     - The fix first chosen (two rows of four with the slices in the south
       row, and clock and reset channels) left no core side that could hold
       the home link in every copy, so B was redrawn as one row with the
       slices in the middle. Every tile then has its N and S sides on the
       die boundary and needs no clock or reset channel (rows 37 to 46).
     - planner tests ``refusals.tcl`` and ``site_classes.tcl``, and the
       review of B's drawing (rows 42 to 46)
   * - 6
     - An uncore reset alone cleared the miss port while the core waited for
       its refill forever. A core reset alone left a refill for address A in
       flight, which was taken as the answer to the boot fetch from address
       B in the first cycle after reset.
     - serious
     - A core that holds a miss ends it with an abort when
       ``home_slice_alive`` falls. After a core reset the slice drops the
       responses to requests issued before it (see row 14, which replaced
       the epoch bit).
     - chip testbench tests ``core_reset_mid``, ``uncore_reset_mid`` and
       ``first_cycle_after_reset``
   * - 7
     - Tiles of 30 sites and windows of three tiles give 90 sites on M5 and
       M7. Forty tier 1 request bits and a 64-bit tier 2 refill, all with
       ideals in the middle tile, left 14 bits with no site and a false
       reason.
     - serious
     - A window grows into its neighbors until its free sites at least
       equal its ports. A pin pushed away gets the reason "taken by a pin of
       higher priority".
     - planner tests ``match.tcl`` and ``plan_crowd.tcl``
   * - 8
     - A dont_touch net from s2 to s0 crosses c0, and a buffered channel put
       cells on it in all four core copies. The wire-level proof cannot see
       them.
     - serious
     - A dont_touch net gets a bare-wire channel, kept by
       ``set_dont_touch`` in the master's budget SDC, and ``pinplan check``
       reports any cell on it.
     - planner test ``plan_row.tcl``, whose check also fails on a cell
       placed on the dont_touch channel
   * - 9
     - The start, baseline and planned flows on B, and again after the drop,
       come to 7.5 to 9.5 hours at about 40 minutes a hardening, which is
       more than one session.
     - serious
     - Every flow is a chain of make targets, one a stage, that resumes in a
       later session. A master whose inputs are unchanged keeps its
       hardening, and stage times are recorded.
     - stage times of the full-size runs in runs/
   * - 10
     - c0 fixes ``core_clk`` at 12 um along its master's N side and c1 at
       30 um, but one port has one site.
     - minor
     - The first step maps every fixed pin through its orientation and stops
       with a clear error where copies disagree or the site is illegal.
     - planner test ``refusals.tcl`` (copies that name different sites,
       and a fixed pin on an illegal site)
   * - 11
     - After a drop, a tight new slice port group whose window is full of
       unchanged pins with slack lands far away, and a renamed port moves
       with no reason.
     - minor
     - A group of a lower tier number may displace unchanged pins, each with
       its cause in ``pins.csv``. Renamed ports are matched to the earlier
       sites of their nets.
     - drop test of release two, not built yet
   * - 12
     - With the smallest modeled fakeram7 views the slice has about
       830 um2 more SRAM than the core. Equal density in one footprint would
       need 0.21 um2 a cell, about twice the ASAP7 average.
     - minor
     - The footprint is sized for the core at about 65% utilization, and the
       slice's SRAM views are chosen so that it lands between 60% and 70%,
       or its figure is stated.
     - utilization in the start run on arrangement A (see runs/); the
       slice lands at 41%, below the range, and is listed in the README
   * - 13
     - c0 is sending a write to s2 when a core reset alone asserts just
       before an uncore edge. The asynchronous clear reaches the valid and
       address registers at slightly different times, so s2 captures valid
       with a partly cleared address, or goes metastable, and overwrites
       another core's line. Timing checks do not cover a clear, and RTL
       simulation clears all bits at once.
     - serious
     - Each partition synchronizes both the assertion and the release of
       every reset. All other registers take the synchronized reset
       synchronously, so a register that drives the other domain changes
       only at its clock edge and is timed as ordinary data (specification,
       chapter Resets).
     - signoff's crossings check of each master, in which a raw reset may
       reach only synchronizers (passed on both baseline masters of
       arrangement A), and the tests ``core_reset_mid`` and
       ``uncore_reset_mid``
   * - 14
     - c0 issues miss A and memory is slow. Two core resets follow before A
       returns, so a one-bit epoch is back at its old value, and A's
       response is taken as the answer to the next miss. If reset clears the
       bit, one reset is enough.
     - serious
     - The slice counts, for each home port, the requests it has accepted
       and not answered. While the core is in reset, and after it until the
       count is zero, the slice drops that port's responses and holds
       ``home_req_ready`` low.
     - chip testbench tests ``core_reset_twice`` and ``core_reset_mid``,
       and the slice testbench's two resets in a row
   * - 15
     - Routing s2 to s0 through c0 puts the slice's east chain output on its
       S side. If s3 to s1 is cheaper through c3 than through c1 by more than
       a channel's cost, the same port must leave s3 on E. A master has one
       pin set, so no site serves both, although a plan with all three links
       on S exists.
     - serious
     - The side of every master port is one decision shared by all its
       copies. A net is routed only over paths that agree with the sides
       already given, and when none remains, the nets that fixed the
       conflicting sides are ripped up and routed again after it.
     - planner test ``plan_square.tcl`` (each slice port has one side in
       both copies)
   * - 16
     - Each core has one miss port and each slice one home port. Arrangement
       A pairs four cores with four slices, but B has six cores and two
       slices, so four cores have no path to the L2, and two request outputs
       cannot share one port.
     - serious
     - The slice parameter ``NHOME`` sets the number of home ports (one in A,
       three in B). Home ports are served round-robin, and each response
       returns on the port that issued the request.
     - slice unit and chain testbenches with ``NHOME`` of 3
   * - 17
     - An uncore reset alone in mid-traffic clears the configuration. The
       slices come out of reset and accept misses while all of them hold the
       reset identity, so one address can be cached in several slices and
       others have no owner. At power-up a core released with the uncore
       fetches before its boot address has arrived.
     - serious
     - Every partition has a ``loaded`` flag, cleared by uncore reset and set
       at the configuration commit. Until it is set, a slice holds
       ``home_req_ready`` and ``home_slice_alive`` low, and a core starts no
       fetch and no miss.
     - chip testbench tests ``uncore_reset_mid``,
       ``first_cycle_after_reset`` and ``smoke``
   * - 18
     - The budget fragment issued a port's delays again after unsetting
       them. Under the signoff SDC helper, which the masters' SDCs read, a
       delay with a reference pin cannot be unset, so the re-read of the SDC
       after the clock tree stopped with an error; issued with
       ``-add_delay`` instead, a raised minimum stays at 0, since OpenSTA
       keeps the smaller one.
     - blocker
     - Nothing is unset. A maximum goes in with ``-add_delay``, a minimum
       without it, and a port with delays on more than one clock edge keeps
       them all, with a printed line.
     - ``interface_budget.tcl`` (toy design in OpenSTA with and without the
       helper, read once, twice and across the tree)
   * - 19
     - With both masters closed exactly to their SDCs, the home response
       still arrives 41 ps late in the chip (127 + 585 - 66 - 605 from the
       two masters' reference clock arrivals) and the derates that the SDCs
       lack add about 75 ps, so a deficit taken from the prototype's slack
       alone leaves the chip about 116 ps short.
     - wrong result
     - A setup margin, derived in the specification as 0.12 ns for
       arrangement A, is added to every deficit.
     - fourth planned run of arrangement A
   * - 20
     - Copies without a floor (a sink of a chip port, a register launch)
       added no entry, so a master port took the floor of its SRAM-launched
       copy, and the other copy's data arrived up to 157 ps earlier than the
       raised minimum.
     - wrong result
     - Every sink copy enters the merge, at 0 where it has no floor, and
       floors from clocks of different names give 0.
     - ``interface_budget.tcl`` (merge tests)
   * - 21
     - A core-clock request into the slice could never be raised, since the
       slice's SDC knows only the uncore clock, and the text did not say so.
     - ambiguity
     - The specification says that such a port keeps the SDC's figure.
     - planner chapter, Interface budgets
   * - 22
     - Judging hold with the raised minimum delays is looser than the SDC.
     - ambiguity
     - Every raised port is listed, its paths must show no hold violation in
       flat timing, and each master is judged once more against its SDC
       alone.
     - acceptance chapter; fourth planned run
   * - 23
     - A ``write_sdc`` line without ``-min`` or ``-max`` holds both, and the
       fragment skipped it.
     - minor
     - Such a line is taken as both bounds.
     - ``interface_budget.tcl``
   * - 24
     - The worked example named copies that are not neighbours in
       arrangement A.
     - minor
     - c0 fed from s2 and the mirrored c2 fed from s0.
     - planner chapter
   * - 25
     - The full-size rules had no derates, fast corner or interface budget.
     - minor
     - Added with the derivations of both margins.
     - ``flow/rules.tcl``
   * - 26
     - A new connection blocked by a kept route, or a net newly made
       dont_touch on a buffered channel, made a legal drop fail, where a
       fresh plan succeeded.
     - wrong result
     - The kept routes in the way are released, once, and their pins that
       move say ``moved: released for MASTER/PORT``.
     - ``drop.tcl`` (dont_touch drop, with and without a blockage)
   * - 27
     - A master left out of the drop kept its earlier budgets although its
       neighbour's change made them too loose (89 ps of a setup deficit and
       a hold floor 94 ps too high in the shown case).
     - wrong result
     - A master whose fresh budgets are stricter is listed with ``budgets
       changed`` and gets them.
     - ``drop.tcl`` (two-by-two case with interface budgets, and one case
       for each stricter rule)
   * - 28
     - ``replay -previous`` with the earlier rules wrote the old netlist
       under a change list that names the new one, and one drop stopped
       with an internal error.
     - wrong result
     - ``replay`` checks every ``netlist`` line first and refuses with
       ``netlist differs``.
     - ``drop.tcl``
   * - 29
     - A new reset of tier 1 landed 7 tracks from its spot while a kept
       tier-4 pin held the spot, because displacement was allowed only where
       no free site existed at all.
     - wrong result
     - A new group left more than ``reason_tracks`` tracks from its ideal
       may take a nearer kept group of a higher tier number.
     - ``drop.tcl`` (new reset with blockages); ``drop_spec.tcl``
       (displacement)
   * - 30
     - A renamed chip port made its connections new, so the pins stayed
       only by chance.
     - ambiguity
     - A chip-port end is matched by its partition end.
     - ``drop.tcl`` (chip-port rename)
   * - 31
     - A kept route that had been sent around carried no reason.
     - minor
     - It gets ``kept from the earlier plan`` in ``nets.csv``.
     - ``drop.tcl``
   * - 32
     - The event port of the release-two drop had no constraints in either
       master's SDC, so both would harden it unconstrained.
     - wrong result
     - The SDC lines are given in the specification, guarded so that
       arrangement A's constraints do not change when they land.
     - event port RTL and SDC
   * - 33
     - An uncore reset between the beats of a read counted one load twice.
     - wrong result
     - The event comes with the last beat.
     - event port RTL and SDC
   * - 34
     - A write to a line that another slice owns fitted two event kinds.
     - ambiguity
     - It is kind 11.
     - specification, release-two drop
   * - 35
     - The core's counter increment was budgeted at 770 ps, while the
       mid-edge test leaves 475 ps.
     - minor
     - 475 ps is stated, and the increment is taken from the counter's own
       output.
     - event port RTL and SDC
   * - 36
     - The claim that arrangement A's netlists stay unchanged behind the
       drop's defines was not shown.
     - minor
     - A's masters are synthesized again (``make resynth``) and compared
       with the frozen netlists, without Yosys's source attributes, which
       carry the checkout's path and the source line numbers.
     - event port RTL, ``make resynth``
   * - 37
     - In arrangement B, c1's E side holds its own response inputs and two
       response channel entries, but the W side of c2 facing it holds only
       two response channel exits, so the last entry faces no pin. The same
       happens at c0/c1, c4/c3 and c5/c4: four groups of 69 inputs float,
       and the planner's rule that an unused channel input must face an
       output finds no legal site.
     - serious
     - The planner gives the facing master a tie output (a TIELO cell a
       bit) wherever an input would face no pin, counts it with the
       feedthrough area, and ``pinplan check`` fails a seam whose inputs
       outnumber the facing outputs. The owner's script drives the same
       inputs.
     - planner tests ``ties.tcl`` (three cores and a slice in B's order
       with two-hop links, which failed with no legal site before the tie
       outputs) and ``ties_spec.tcl``, and the owner's script on an
       eight-tile B row in ``tests/baseline/run.sh``; not built yet: B's
       full-size plan check
   * - 38
     - With A's floorplans the core's SRAMs stand against E and W from
       about 25 um up, so M4 is free there only from 1.0 to 23.4 um. A
       core-to-core seam maps E at y to W at H - y, into the far side's
       SRAMs, so no M4 site is free on both sides, against about 420 pins
       on the core's E side.
     - serious
     - B's floorplans keep both masters' SRAMs off the E and W edges.
       ``tools/seam_check.tcl`` compares the M4 sites free on both sides of
       each seam with the pins each side must carry.
     - ``tools/test_seam_check.sh`` in CI, and the seam check of B on A's
       start floorplans, which fails on every seam (0 sites free on both
       sides of each mirrored seam, 166 pins fit against 417 on the core's
       E side); not built yet: the seam check on B's own floorplans and
       B's start run
   * - 39
     - The period rule "setup WS within 3% either way" accepts 1200 ps for
       a core whose limit is about 1227 ps, so every core hardening again
       fails its period and the own-constraint bar compares the flow's
       scatter of 8 to 11 ps.
     - serious
     - B's start hardening must meet its period with setup WS between 1%
       and 3% of it. The baseline band is reached with the interface
       shares, and if both cannot hold the band holds and the arithmetic is
       recorded.
     - B's start run record: at 1370 ps the core met by 0.57 ps, outside
       the rule; at 1400 ps, with the repair aimed 20 ps above zero, by
       18.81 ps (1.34%), but the baseline missed by 251.9 ps once timed
       with joined crossing nets (row 47); at 1550 ps the baseline lands in
       its band (-152.2 ps, 9.8%) and the start rule passes, but only
       because the repair aims 20 ps above zero. The core's limit is at or
       below about 1370 ps, at least 180 ps (13%) under the period, so the
       band holds and the core clock is not near its limit (a listed miss)
   * - 40
     - B's cell count was not recorded. From A's hardened counts it holds
       about 6 x 24,630 + 2 x 6,456 = 160,700 cells as placed, against the
       estimate of 120,000.
     - minor
     - The arithmetic goes into B's start record, and nothing is padded or
       cut.
     - B's start run record: 6 x 23,202 + 2 x 8,169 = 155,550 cells as
       placed
   * - 41
     - The specification and the chip testbench assumed A: chain links that
       never abut, outer chain ports at chip ports and one configuration
       chain through every partition. The idle link of B's outer chain
       ports is safe only because with two slices s0 never forwards west
       and s1 never forwards east.
     - minor
     - B's versions of the chain and configuration sections, and idle-link
       checks in the chip testbench.
     - the chip testbench on the reduced form of B in CI (``make tb-chip``
       and ``make tb-events``), whose idle-link and configuration checks
       were each seen to fail on a forced valid or ready
   * - 42
     - Two slices abut E side to E side mirrored (s0 R0, s1 R180), each
       with one output and one input joined both ways. The planner put the
       two pins of the link one track apart, at 4.344 and 4.296 um, and
       ``pinplan check`` failed on spacing. Members of one group at t and
       H - t near H/2 each stood on a free site, and their spacing to each
       other was not checked.
     - serious
     - The site check also keeps the members of one group at least the
       layer's spacing apart on one side.
     - planner test ``mirror_seam.tcl`` (one bit each way, E to E, N to N
       and MX against MY, and tall tiles on M6), which failed on spacing
       before the fix
   * - 43
     - The same two slices with 8 to 24 bits each way were refused with
       "side E of l2slice is full" where 80 pins fit on M4. The two
       cheapest anchor sites of two groups were each other's partner sites
       (t and H - t), the matching gave both, and the second group failed
       the site check in every round.
     - serious
     - On a side that faces its own mirror image, the matching offers such
       a group the sites on one side of the axis only, each meaning the
       pair u and H - u, so one group's partner site is never another's
       anchor (planner guide, Mirrored seams).
     - planner test ``mirror_seam.tcl`` (8, 16 and 24 bits each way),
       which was refused with a full side before the fix
   * - 44
     - CI never planned a B-shaped chip. The reduced form of B was only
       simulated, and no planner test had an R180 copy or a self-facing
       mirrored seam in a full plan, so rows 42 and 43 passed ``make
       test``.
     - minor
     - The reduced form of B is planned end to end in CI (plan, replay,
       check and proofs).
     - ``make reduced-B`` (``tests/reduced/run_B.sh``), which also checks
       that the plan holds a tie output, a channel through a core and pins
       on the s0/s1 seam; its first run found that the reduced row then in
       use could not be planned (a slice home port facing y in one half and
       H - y in the other), and the row was corrected
   * - 45
     - The chip testbench simulates the generator's top, where every home
       link is a wire. Channels, tie outputs and the idle channel inputs of
       the end cores (held at 0 only by case analysis in the top SDC) are
       not simulated.
     - minor
     - These rest on the plan's equivalence proofs of each master and of
       the flattened chip, which must run on B.
     - the proofs of the reduced B plan and its drop in ``make
       reduced-B``, and of B's full-size plan on its start floorplans
       (core, slice and flattened chip pass)
   * - 46
     - Row 5 of this table still described the two-row B and a review not
       done.
     - minor
     - Row 5 now points to the one-row B and to these rows.
     - this table
   * - 47
     - Flat timing loaded each instance's parasitics with ``read_spef
       -path``, and sta then timed a crossing net with its driver's piece
       alone. In B's first baseline a slice output buffer drove 1.3 fF
       into a net that runs through two cores' feedthrough wires (22 fF
       each), so every two-hop path looked 280 ps faster than it is and the
       baseline seemed to meet its crossing paths.
     - serious
     - Flat timing reads the chip as one module, each crossing net with
       all its pieces joined (``flow/flat_chip.py``), and every judged
       figure of A and B was timed again.
     - ``tests/flow/flat_chip.sh`` (60.5 fF seen flat, 10 fF the old way,
       which fails the same check); the run record of flat timing with
       joined crossing nets (A's baseline -82.6 ps, still in its band; B's
       1400 ps baseline -251.9 ps)
   * - 48
     - The hold floors of the interface budgets took one margin for both
       clock trees, sized for a launching tree shorter than the capturing
       one. In B the launching slice's uncore tree is the longer one, the
       earliest response arrivals at the slice's pins (42 to 75 ps in the
       ideal-clock prototype) all lay below the 0.12 ns margin, and no
       floor was raised. The core's hold repair then padded every response
       input from the SDC's early uncore reference to its core-clock tree,
       about 340 ps at the slow corner on the worst path, and the first
       planned chip with the gated core missed the TNS bar.
     - serious
     - ``clock_arrival`` gives each master's expected fast-corner register
       arrivals, and each floor adds the launching master's earliest
       arrival less the capturing master's reference. B's rules used it
       with the start hardening's figures and a 0.06 ns margin, which met
       the TNS bar, until row 49 took the floors out of B's rules.
     - ``tests/planner/clock_arrival.tcl`` and the tree-term tests of
       ``interface_budget.tcl``; the record of B planned with clock-tree
       hold floors (crossing TNS -2772.3 ps against -4575.1 ps)
   * - 49
     - B's hold floors let the core's hold repair stop short of its SDC:
       against its SDC alone the planned core missed hold by 8.6 ps over
       13 endpoints behind raised ports, where the baseline core held
       +9.9 ps, and signoff's sdc group failed the raised delays. Without
       floors the repair padded every response input by about 0.24 ns at
       the slow corner, which the unrepaired prototype cannot see.
     - serious
     - B's rules raise no floor and take a setup margin of 0.36 ns, the
       0.12 ns of the home response and the padding, derived from the
       core's clock arrivals, the hold uncertainty and the flow's hold
       margin (planner chapter, Interface budgets).
     - the record of B planned with a setup margin for the core's hold
       padding (crossing TNS 0.0 ps against -4575.1 ps; core against its
       SDC alone setup +6.0 ps and hold +12.4 ps)
