Acceptance
==========

Acceptance is judged on the whole chip, after routing and extraction of the
top and of every hardened master. Release one is accepted on arrangement A,
with its feedthroughs and mirrored copies. Release two is accepted on
arrangement B, and again after a netlist drop that adds a port group to the
slice, planned incrementally from the earlier plan.

Every figure is taken by a tool other than the planner, started in a fresh
process on the files that the flows wrote. What is judged is the final
netlist of each master, written by its hardening run, with the parasitics
extracted from that master's layout. The planner's own Verilog is never
judged, because the hardening flow removes the planner's buffers, buffers
the ports and repairs timing, so that netlist no longer describes the
layout. A check that cannot run, or a report that lacks a figure, fails its
bar.

Flows
-----

All four flows use the same floorplan, constraints and corners, and the
stock flow's repair steps, never weakened.

.. list-table:: flows
   :header-rows: 1

   * - flow
     - pins and netlists
     - what is run
     - used for
   * - start
     - each master's own netlist, pins from the stock pin placer with each
       port group held to the side that faces its partner
     - each master hardened alone
     - the core period, utilization and stage times
   * - baseline
     - a plan folder from the owner's script, which lines up abutting pins
       of the start pins and adds feedthroughs
     - masters hardened again, top assembled, routed and extracted
     - the reference for crossing timing and for each master's own
       constraints
   * - rerun
     - the start netlists and pins with no edit, as a plan folder
     - each master hardened again through the planned flow's stages and
       settings
     - the reference for all other violations
   * - planned
     - the planner's plan folder
     - masters hardened again, top assembled, routed and extracted
     - the judged chip

The owner's script is the one a block owner would write. It must give a
legal, fully connected chip that passes the first bar below, so that the
baseline's figures mean something.

The baseline also sets the pressure on the chip. Its partition-crossing
setup WNS at the slow corner must lie between 5% and 10% of the core period
below zero. With the present core period of 1100 ps (``core_period``) that is
from -110 ps to -55 ps. A baseline outside this band is no reference. The
interface shares and periods are then derived again, never padded with
logic, and the start and baseline flows are run again. Once the baseline is
in the band, the chip's sources, clocks, budgets and flow settings are
frozen, and the start and baseline figures are recorded in runs/ before the
planner is tuned on the chip.

Flat timing
-----------

Flat timing runs in OpenSTA (``sta``) on the chip written as one module
(``flow/flat_chip.py``): every cell of every instance, named
``INSTANCE/CELL``, each master's final netlist and parasitics, the top's own
parasitics where the top has wires, and the top SDC. A net that crosses an
instance boundary becomes one net whose parasitics join all its pieces: the
driver's wire, any feedthrough wire through a partition between, and the
receiving partition's wire, each instance's port node tied to the port it
abuts. sta given the hierarchical netlist and each instance's parasitics by
``read_spef -path`` times such a net with one piece only (in a test case of
three pieces of 10, 20 and 30 fF it sees 10 fF on the driver), which leaves
the feedthrough wires out altogether; the judged figures before that change
are restated in the run records. The slow corner uses the SS Liberty at
0.63 V and the fast corner the FF Liberty at 0.77 V. The SRAMs have one
typical view, which serves both corners. ASAP7 has one set of extraction
rules, so one set of parasitics serves both corners too. Cells and nets get a
5% derate, early and late, and the SRAM instances 10%, as the masters' own
sign-off asks of an instance with only a typical view.

A partition-crossing path is launched at a register or SRAM of one instance
and captured at a register or SRAM of another. Paths that start or end at a
chip port are not partition-crossing. WNS is the worst slack of these paths,
and TNS sums, over the endpoints with negative slack, the worst such path to
each.

Bars
----

.. list-table:: acceptance bars
   :header-rows: 1
   :widths: 22 30 26 22

   * - bar
     - judged by
     - on
     - passes when
   * - no pin overlap, off-track pin, spacing violation, misaligned
       abutment pin or top-level open
     - signoff's placement, routing and DRC checks, and a pin check in
       OpenROAD that shares no code with the planner and maps every pin of
       every instance into chip coordinates
     - the final layout of each master and of the top
     - no violation, marker or open
   * - setup TNS on partition-crossing paths at least 25% below the
       baseline
     - flat timing at the slow corner
     - the planned and baseline chips
     - planned TNS is no more negative than 0.75 times the baseline's (for
       example -1500 ps against -2000 ps)
   * - no hold, slew or capacitance violation on those paths
     - flat timing at both corners
     - every pin of every partition-crossing path
     - none, apart from listed cases, each with the reason that it cannot be
       fixed
   * - each re-hardened master no worse against its own constraints than
       its baseline hardening
     - signoff of each master with its SDC and the plan's judge fragment
       (channel budgets, transition budget and raised minimum input
       delays, with every setup budget at the SDC's own figure), at both
       corners, and once more with its SDC alone
     - the final layouts of the planned and baseline masters
     - setup and hold WNS and TNS, and the counts of slew, capacitance and
       fanout violations, are each no worse than the baseline's, with slews
       of both counted against the same limit
   * - other violations no worse than a rerun with no edits
     - every other signoff check of each master
     - the final layouts of the planned and rerun masters
     - no check has more failing items than in the rerun
   * - feedthrough buffers within 3% of area
     - Liberty cell area of every cell on a path from ``feedthrough<k>_in``
       to ``feedthrough<k>_out``, summed in OpenSTA
     - the final netlist of each master
     - the channel cells of each master are at most 3% of its other standard
       cell area, and summed over all instances at most 3% of the chip's
   * - each edited master proved equal to the original plus its
       feedthroughs
     - signoff's equivalence check for each master, and eqy for the chip
     - each final master netlist against the original with its channels
       added as wires, and the flattened edited chip against the flattened
       original
     - every point is proved, and an undecided point fails
   * - a full planning pass under fifteen minutes (an aim)
     - wall-clock time of ``bin/pinplan plan`` with its default four threads
     - arrangements A and B, and the drop
     - under 900 s

In the bar on each re-hardened master, WNS and TNS are those of the
master's failing endpoints, as the acceptance tables have judged them:
a master with no failing endpoint against a check has WNS and TNS of 0
there, so a smaller positive worst slack than the baseline's is not a
worse result. Each record and the README give the worst slacks beside it.

Standard cell area leaves out SRAMs and tap, fill and decap cells. A
dont_touch channel carries no cell at all. The original netlists of the
equivalence proofs are the master gate netlists and the top netlist that the
planner read.

Each acceptance run's figures and a short record of it are in runs/, and the
README's acceptance table names the run and commit of every figure.

DRC marker trace
----------------

The judge counts the stock deck's markers on the windows that an abutment
line crosses. A marker inside one master's routing is counted as soon as it
lies in a window, so a rule can gain markers there when a master only moves
its wiring towards a line. ``make trace VARIANTS="baseline planned"`` finds
where each window marker comes from. It reads each variant's top, the
judge's window run in ``build/drc_abut/VARIANT`` and the ``6_final.gds`` and
``6_final.def`` of each master, and stops without writing anything if one of
them is missing. ``DIE=1`` adds the whole-die run
(``flow/abutment_drc.sh -a``).

The deck of the window run is first run on each master's layout alone, with
pin shapes drawn as the windows have them, at most four at a time. A run is
kept in ``build/trace/alone`` under a hash of the layout and the deck, and is
reused by any later trace of the same master. Each window marker is then
moved into master coordinates through the instance's orientation and looked
up among that master's markers of the same rule, every edge within 1 nm. A
marker that no master run has is taken as formed across a line when it lies
within 1 um of the line or spans it. Such markers further in are counted
apart as neither, since no spacing rule of the deck reaches that far. They
lie on the top's own shapes (its M8 supply grid and the V7 vias onto the
masters' M7 straps) or come from the way a window is cut.

.. list-table:: what the trace gives for each marker
   :header-rows: 1
   :widths: 25 75

   * - figure
     - how it is found
   * - distance band
     - distance to the nearest abutment line of its tile: within 1 um, 1 to
       5 um or over 5 um
   * - master side
     - the side (N, E, S or W, in master coordinates) on which that line lies
   * - origin
     - in a master alone, formed across a line, or neither
   * - nets
     - regular and supply nets whose routing in the master's DEF touches the
       marker on the rule's layer, a supply shape with its kind
       (``VDD:via``, ``VSS:followpin``)
   * - pin nets
     - for a net with a boundary pin, the pin's side and layer, and whether a
       supply via pad or strap blocks its track by the planner's test (a
       supply shape on the pin's layer within ``strap_reach`` of the side
       covers the track, widened by half the pin width and the layer spacing)
   * - cells
     - components whose placement box touches the marker

``build/trace/VARIANT/summary.md`` counts each rule's markers by band, master
side and origin, and names the pin nets and cell masters under the most
markers. It also gives each master's whole count per rule and a placement
profile, the standard-cell area (tap, fill and decap cells left out) in
strips 0 to 1, 1 to 2 and 2 to 5 um from each side. A rule whose window count
rose while its whole-master count did not has markers that only moved
towards the lines, and the profile shows whether the cells moved with them.
The markers themselves are listed in ``windows_markers.tsv``, those in no
master run in ``windows_across.tsv``, and ``build/trace/compare.md`` puts the
variants side by side.

Some stock rules flag library cells as drawn. Every DFFHQx4 instance
carries one LIG.S.4-5 and one V1.S.4 marker at a fixed place in the cell,
so the whole-die count of LIG.S.4-5 in arrangement A is four times the
flip-flops of both masters (10548 in every variant), and a window count of
such a rule only says how many of those cells lie near a line. M1.S.2 and
M1.S.6 sit inside some AND3x1, OR3x1, AOI21x1 and OAI21x1 cells in the same
way. In A the middle line lies on a border of the window grid, so the
windows cover each master's bottom 9.72 um along its whole S side, and a
placement that draws flip-flops into that strip raises these counts.

The DEF reader stops on anything it does not read, so a skipped section is
never counted as empty. Rules on layers that the DEF does not route (LIG,
GATE, V0 and the like) get cells but no nets, and the cuts of a generated via
are taken as one box over the array. Instances must be mirrored, never
rotated. The window run writes markers with six significant digits, which
holds a 1 nm match only below 1000 um, and larger coordinates are refused.
``tests/flow/drc_trace.sh`` checks the trace on a two-tile top of a small
crafted master.
