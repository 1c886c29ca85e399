User guide
==========

The planner places the partition pins of an abutted chip before any master
is hardened. You give it the top netlist and floorplan, and for each master
its gate netlist, floorplan DEF, LEF abstract and SDC. It writes one pin set
per master that serves every copy of it, mirrored ones included, adds
feedthrough channels where a net has to pass through a partition, edits the
master netlists to match, and tells you which masters to harden again. You
then harden each master with its new pins and netlist in your own flow, and
assemble the top. This guide shows how to do that on your own chip. The
exact rules are in the planner chapter of the specification (planner
interfaces), which this guide does not repeat.

What the planner expects
------------------------

The chip is a grid of abutted partitions with no top-level channels. Every
instance side faces another instance side or the die edge. Copies may be
mirrored (``MX``, ``MY``, ``R180``) but never rotated. Every net between
partitions is a plain net from one output to inputs, one bit per net in the
planner's view. Ports are inputs or outputs, never inouts.

The planner needs:

.. list-table:: inputs
   :header-rows: 1

   * - input
     - what it is
   * - top netlist
     - the top module, with only master instances and nets
   * - top floorplan DEF
     - the die area and the placed instances
   * - top SDC
     - clocks and chip port budgets, used to time the prototype
   * - master netlist
     - the synthesized gate netlist of each master, module name equal to
       the master's
   * - master floorplan DEF
     - rows, placed SRAMs, supply straps and their vias, as your flow
       writes them after floorplan
   * - master LEF abstract
     - the master's outline and pins (positions may be anything)
   * - master SDC
     - the master's own constraints, sourced later with the budget fragment
   * - technology and cell LEFs, Liberty
     - the kit's views, slow corner; fast corner too for hold budgets

Writing a rules file
--------------------

The rules file is a Tcl script. Commands name the inputs, the pin layers and
the budgets. Lengths are in microns, times in nanoseconds, and pin spacing
in tracks of the layer. A file for a two-master chip with SRAMs looks like
this:

.. code-block:: tcl

   set platform $env(FLOW_HOME)/platforms/asap7
   set env(CONSTRAINTS_DIR) [file dirname [info script]]  ;# if your SDCs need it
   set srams {256x32 64x25}
   tech_lef $platform/lef/asap7_tech_1x_201209.lef
   lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
       {*}[lmap ram $srams {file join $platform lef fakeram7_$ram.lef}]
   liberty {*}[glob lib/*.lib] {*}[lmap ram $srams {file join $platform lib NLDM fakeram7_$ram.lib}]

   master cpu -lef cpu.lef -def cpu.def -verilog cpu.v -sdc cpu.sdc
   master cache -lef cache.lef -def cache.def -verilog cache.v -sdc cache.sdc
   top chip -verilog chip.v -def chip.def -sdc chip.sdc

   pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
   pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
   corner_keepout 1.0
   sram_keepout 2.0

   buffer_cell BUFx2_ASAP7_75t_R -count 2
   reset_ports *rst_n

Relative paths count from the rules file's folder. The commands are:

.. list-table:: rules commands
   :header-rows: 1

   * - command
     - what it sets
   * - ``tech_lef PATH``, ``lef PATH ...``, ``liberty PATH ...``
     - the kit's technology LEF, cell and SRAM LEFs, and the slow-corner
       Liberty files of every cell in the netlists, SRAMs included
   * - ``master NAME -lef PATH -def PATH -verilog PATH -sdc PATH``
     - one master's abstract, floorplan DEF, netlist and SDC
   * - ``top NAME -verilog PATH -def PATH -sdc PATH``
     - the top netlist, floorplan and SDC
   * - ``pin_layer LAYER -sides SIDES -width UM -depth UM -spacing TRACKS ?-cost UM?``
     - a layer for pins on the listed sides, the pin's width across the
       track and depth into the die, the least distance between two pins
       in tracks, and a cost that keeps the layer for when the cheaper ones
       are full (``-cost 20`` is used at full size)
   * - ``corner_keepout UM``, ``sram_keepout UM``, ``strap_reach UM``
     - no pin this close to a side's ends; a halo around every placed SRAM;
       how near the side a supply strap or a supply via's pad must end to
       block the tracks it covers
   * - ``edge_blockage MASTER SIDE FROM TO ?-layers LAYERS?``
     - no pin between ``FROM`` and ``TO`` along the side, in master
       coordinates
   * - ``fixed_pin INSTANCE PORT LAYER X Y``
     - a pin agreed already, its centre in chip coordinates
   * - ``dont_touch NET ...``
     - top nets that may get no buffer
   * - ``buffer_cell CELL ?-count N?``, ``reset_ports PATTERN ...``
     - the channel buffer and how many in a row; which ports carry resets
   * - ``transition_budget NS ?-masters MASTERS?``
     - a slew limit written into the budget fragment of every master, or of
       the listed ones
   * - ``prototype ?-density D? ?-points copy|master? ?-skip?``
     - the prototype placement's density, whether each copy or the mean of
       all copies sets a port's logic position, or no prototype at all
   * - ``timing_derate -early F -late F ?-cells PATTERN?``
     - derates of the prototype timing, on everything or on the library
       cells that match the pattern (for example ``fakeram7_*``)
   * - ``hold_liberty PATH ...``
     - the fast-corner Liberty files, one for each slow file of
       ``liberty``, with the same cells (SRAM views that have one corner are
       given again)
   * - ``interface_budget ?-setup_margin NS? ?-hold_margin NS?``
     - writes interface budgets (see below)
   * - ``clock_arrival MASTER CLOCK -earliest NS -reference NS``
     - the register clock arrivals that you expect a hardening of the
       master to give on that clock at the fast corner, for the hold floors
       (see below)

``tiers``, ``slack_weight``, ``window``, ``reason_tracks`` and ``route``
tune the matching and routing, and the defaults serve. Start from the file
above and add what your chip needs:

- A second, costlier layer on a side (``pin_layer M6 ... -cost 20``) is
  used only when the cheap layers are full.
- ``edge_blockage`` keeps pins off a stretch of a side, for example where
  your flow will put a strap or a macro pin.
- ``fixed_pin`` holds a pin that is already agreed with the top, and
  ``dont_touch`` keeps a net free of buffers (such a net can only ride a
  bare-wire channel).
- ``transition_budget`` leaves room for what extraction adds to the slews.
  Give it only to the masters whose crossing paths need it: over a whole
  master it makes the placer's repair upsize cells on paths that have
  nothing to do with the boundary.
- ``prototype -points master`` places each pin of a master where the logic
  of all its copies sits on average, which is usually what the hardening
  will do.
- ``timing_derate``, ``hold_liberty`` and ``interface_budget`` make the
  planner write interface budgets from its own timing of the chip (see
  below). Give the derates your chip is signed off with.

The planner times the chip with the top SDC only. A warning about a port
that a master or top SDC names but the netlist lacks is the timer's, not a
refusal. ``PINPLAN_THREADS`` sets the threads of the prototype (default 4).
``flow/rules.tcl`` is the complete file of the full-size test chip.

Running it
----------

.. code-block:: sh

   bin/pinplan plan rules.tcl plan          # plan into ./plan
   bin/pinplan check rules.tcl plan         # legality of every pin in every copy
   bin/pinplan replay rules.tcl plan/changes.tcl again   # rebuild the files from the change list

``plan`` takes a few minutes on a 100,000-cell chip, most of it in the
prototype placement. ``check`` prints one line per violation and exits with
3 if there is any. The planner never writes into an existing folder and
leaves nothing behind when it refuses or fails, though a run that is killed
leaves its ``OUTDIR.tmp-PID`` folder. ``replay`` writes the design files of
the plan (netlists, pins, abstracts, fragments, top files and change list),
not the report and CSV files.

Reading the results
-------------------

``report.txt`` is the place to start. It gives the displacement of the pins
from where the top-level route wants to cross each edge, per master and
tier, counts the reasons of pins more than four tracks from that spot, the
routed connections by kind, the channels and their buffer area, the
interface budgets and the run time.

``pins.csv`` has one row per pin of every copy. For example::

   c2,core,home_resp_data[5],input,s0_home_resp_data[5],abutment,4,S,M5,41.304,39.511,1.793,37.35,taken by a pin of higher priority,

says that copy ``c2`` of ``core`` has ``home_resp_data[5]`` on its south
side (master coordinates), on M5 at 41.304 um from the side's start, 1.793 um
or 37 tracks from where the route wants it in this copy. The ``tier`` column
is the priority it was placed with: clocks and resets first, then nets by how
little slack the prototype gave them. The last column is filled only after a
drop. A pin more than four tracks from its spot has one of these reasons:

.. list-table:: pin reasons
   :header-rows: 1

   * - reason
     - meaning
   * - ``fixed``
     - you fixed it
   * - ``copies disagree``
     - the copies of the master wanted it in places far apart, and one site
       serves them all; where the wishes are equal the site lies near one
       of them
   * - ``taken by a pin of higher priority``
     - a more critical net got the spot
   * - ``keep-out or blockage``
     - the spot is not a legal site (an SRAM, a strap, a corner or an edge
       blockage)
   * - ``tied to its partner``
     - the pin must face a pin of another master, whose own spot pulled it
   * - ``side full``
     - the nearest sites went to pins of the same priority; the side as a
       whole may have room
   * - ``kept from the earlier plan``
     - after a drop, the pin stayed on its earlier site although its spot
       moved; its first reason is in the earlier plan's ``pins.csv``
   * - ``moved: ...``
     - after a drop, the pin left its earlier site, for the reason given

``nets.csv`` has one row per net between partitions: the tiles it crosses,
the channels it uses (``c1:feedthrough4`` is channel 4 of the master of
``c1``) and, for a net sent around a partition, why.

Feeding your hardening flow
---------------------------

For each master that ``reharden.txt`` lists:

1. Use ``<master>.v`` as the netlist. It holds the channel ports and their
   buffers (``feedthrough<k>_in`` to ``feedthrough<k>_out``).
2. Place the pins from ``<master>.pins.def`` after floorplan, as fixed pins.
   The test chip does it with ``place_pin`` in a floorplan hook
   (``flow/hooks/plan_pins.tcl``).
3. Source ``<master>.budget.sdc`` at the end of the master's own SDC. It
   holds the channels' delay budgets, the transition limit, the
   ``set_dont_touch`` that keeps the channel nets (your flow's buffer
   removal would otherwise take the channel buffers away), and the
   interface budgets.
4. Judge the finished master against its SDC with ``<master>.judge.sdc``
   instead, which has the setup budgets left out, so that a port the plan
   tightened is judged at your SDC's own figure.

Use ``top.v`` and ``top.def`` to assemble the top. The channel ports are on
the masters, so the top still has no cells of its own. ``top.sdc`` holds
only the case analysis of chip ports that the plan added, to be read after
your own top SDC. The fragments are in the time unit of the first Liberty
file (ps for ASAP7), as your SDCs are.

Interface budgets
-----------------

Your master SDCs guess the neighbours' share of each crossing path before
anything is built. With ``interface_budget`` the planner compares those
guesses with its own timing of the whole chip and, where a crossing path
falls short, tightens the maximum port delays of both sides in proportion
to their share of the path. It can also raise a minimum input delay where
the prototype shows the data cannot arrive that early, which saves hold
buffers. Each line in the fragment has its reason as a comment, for
example::

   # home_resp_data[7]: c3 from s1 short by 0.293 ns at the prototype (slack -0.173, margin 0.120), shares 0.604 and 0.635 ns
   lappend pinplan_budgets {input max {home_resp_data[7]} 150.000 *}

The prototype has no clock trees, so a floor alone would ignore that the
data leave the driving master at its own clock arrival while the sink's
SDC counts from its reference register. Where a first hardening of each
master exists, give its fast-corner arrivals with ``clock_arrival`` (the
earliest register, and the one your SDC counts port delays from), and the
floor of each pair of masters moves by the difference; the hold margin
then covers only what the repair may change. Without them the hold margin
has to cover the trees as well, which on a chip with short launching paths
can leave every floor at 0.

The margins are yours to derive for your chip. The planner chapter shows how
the test chip derived them from its SDC shares, its derates and the clock
arrivals of an earlier hardening.

After a netlist drop
--------------------

When a netlist changes after the plan went into hardening, plan the new
netlists as a drop against the earlier plan folder, so that every connection
whose driver and sink are the same ports as before keeps its route, its
channels and its pins, even if the net or its chip port was renamed. The
rules of the drop name the new netlists and the abstracts and top files that
go with them (a new port must be in the master's abstract, or the drop is
refused with ``missing port``). Update your SDCs for new and removed ports
too.

.. code-block:: sh

   bin/pinplan drop rules.tcl plan plan2      # rules name the new netlists
   bin/pinplan check rules.tcl plan2
   bin/pinplan replay rules.tcl plan2/drop.tcl again -previous plan

Only new and changed nets go through the matching. A kept pin still moves
where a new net needs it. A new group of a lower tier number that would
otherwise sit more than ``reason_tracks`` tracks from its ideal takes a
nearer kept group's site, and a new net that the kept routes block has them
routed again. Every pin that moved carries a reason that starts with
``moved:`` in ``pins.csv``, with its earlier site in the ``previous``
column, and the report lists every moved pin in its ``Netlist drop``
section. ``reharden.txt`` lists only the masters whose netlist, pins or
channels changed, or whose fresh budgets are stricter than the ones they
were hardened with (``budgets changed``), so a master that is not listed
keeps its hardening. ``drop.tcl`` is the drop as a difference from the
earlier change list. ``replay -previous`` applies it to the earlier plan and
gives the same files again with the rules of the drop. Given other
netlists, it refuses with ``netlist differs``. A drop that changes a
master's footprint, moves an instance or frees a fixed pin is refused: plan
it afresh with ``plan``.

When the planner refuses
------------------------

A refusal is exit code 1 and one line on standard error that starts with
``pinplan: error:``, naming the file, net, port or instance at fault. Nothing
is written. The common ones:

.. list-table:: refusals
   :header-rows: 1

   * - message contains
     - what to do
   * - ``cannot read``
     - a path in the rules file is wrong
   * - ``rules:``
     - a rules command is misspelt or has a bad value
   * - ``not supported``, ``gap``, ``overlap``, ``outside die``
     - the top floorplan is not a grid of abutted, unrotated partitions
   * - ``unsupported``, ``drivers``, ``undriven``, ``inout``
     - the top netlist has something other than plain nets between
       partitions (a constant, an ``assign``, a net with two drivers)
   * - ``no route``, ``no legal site``
     - a side has too few legal sites for its nets: add a pin layer, free an
       edge blockage or reduce the keep-outs
   * - ``prototype:``
     - the flat chip could not be read, placed or timed; the message is the
       timer's or placer's. With ``hold_liberty``, the fast files must hold
       the same cells as the slow ones, with no library given twice.
   * - ``missing port``
     - a port of the top netlist is not in the master's abstract or netlist
   * - ``undefined via``
     - a supply via of the floorplan DEF is defined neither in its ``VIAS``
       section nor in the technology LEF: write the DEF with its via
       definitions, or name the technology LEF that holds them in
       ``tech_lef``

Known limits
------------

- Instances must abut on a grid and may not be rotated.
- Every net between partitions is treated bit by bit. A bus keeps to one
  side where it can, but bits are placed one by one.
- The prototype is a global placement of the unrepaired netlist with ideal
  clocks. Slacks from it are a guide for priorities and budgets, not a
  sign-off figure.
- A minimum delay is raised only where the launching clock has the same name
  in the master's SDC, and never on a port with delays on more than one
  clock edge.
- The planner does not harden anything, and does not check that your flow
  kept the pins where it put them: ``flow/final_pins.sh`` in this
  repository shows how to check a hardened master's pins.
