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
     - rows, placed SRAMs and supply straps, as your flow writes them after
       floorplan
   * - master LEF abstract
     - the master's outline and pins (positions may be anything)
   * - master SDC
     - the master's own constraints, sourced later with the budget fragment
   * - technology and cell LEFs, Liberty
     - the kit's views, slow corner; fast corner too for hold budgets

Writing a rules file
--------------------

The rules file is a Tcl script. Commands name the inputs, the pin layers and
the budgets; lengths are in microns and times in nanoseconds. A minimal
file for a two-master chip looks like this:

.. code-block:: tcl

   set platform $env(FLOW_HOME)/platforms/asap7
   tech_lef $platform/lef/asap7_tech_1x_201209.lef
   lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
   liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*]

   master cpu -lef cpu.lef -def cpu.def -verilog cpu.v -sdc cpu.sdc
   master cache -lef cache.lef -def cache.def -verilog cache.v -sdc cache.sdc
   top chip -verilog chip.v -def chip.def -sdc chip.sdc

   pin_layer M4 -sides {E W} -width 0.024 -depth 0.096 -spacing 2
   pin_layer M5 -sides {N S} -width 0.024 -depth 0.096 -spacing 2
   corner_keepout 1.0
   sram_keepout 2.0

   buffer_cell BUFx2_ASAP7_75t_R -count 2
   reset_ports *rst_n

Relative paths count from the rules file's folder. Start from this and add
what your chip needs:

- A second, costlier layer on a side (``pin_layer M6 ... -cost 20``) is
  used only when the cheap layers are full.
- ``edge_blockage`` keeps pins off a stretch of a side, for example where
  your flow will put a strap or a macro pin.
- ``fixed_pin`` holds a pin that is already agreed with the top, and
  ``dont_touch`` keeps a net free of buffers (such a net can only ride a
  bare-wire channel).
- ``transition_budget`` puts a slew limit in every master's budget fragment,
  to leave room for what extraction adds.
- ``prototype -points master`` places each pin of a master where the logic
  of all its copies sits on average, which is usually what the hardening
  will do.
- ``timing_derate``, ``hold_liberty`` and ``interface_budget`` make the
  planner write interface budgets from its own timing of the chip (see
  below). Give the derates your chip is signed off with.

``flow/rules.tcl`` is the complete file of the full-size test chip, and
``tests/reduced/rules.tcl`` a small one.

Running it
----------

.. code-block:: sh

   bin/pinplan plan rules.tcl plan          # plan into ./plan
   bin/pinplan check rules.tcl plan         # legality of every pin in every copy
   bin/pinplan replay rules.tcl plan/changes.tcl again   # rebuild the files from the change list

``plan`` takes a few minutes on a 100,000-cell chip, most of it in the
prototype placement. ``check`` prints one line per violation and exits with
3 if there is any. The planner never writes into an existing folder and
leaves nothing behind when it refuses or fails.

Reading the results
-------------------

``report.txt`` is the place to start. It gives the displacement of the pins
from where the top-level route wants to cross each edge, per master and
tier, counts the reasons of pins more than four tracks from that spot, the
routed connections by kind, the channels and their buffer area, the
interface budgets and the run time.

``pins.csv`` has one row per pin of every copy. For example::

   c2,core,home_resp_data[5],input,s0_home_resp_data[5],abutment,4,S,M5,41.304,39.511,1.793,37.35,taken by a pin of higher priority

says that copy ``c2`` of ``core`` has ``home_resp_data[5]`` on its south
side (master coordinates), on M5 at 41.304 um from the side's start, 1.793 um
or 37 tracks from where the route wants it in this copy. The ``tier`` column
is the priority it was placed with: clocks and resets first, then nets by how
little slack the prototype gave them. Its reason says that the best site went
to a more critical net. ``copies disagree`` means that the copies of the
master wanted the pin in different places and one site had to serve them
all.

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

Use ``top.v``, ``top.def`` and ``top.sdc`` to assemble the top. The channel
ports are on the masters, so the top still has no cells of its own.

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

The margins are yours to derive for your chip. The planner chapter shows how
the test chip derived them from its SDC shares, its derates and the clock
arrivals of an earlier hardening.

After a netlist drop
--------------------

When a netlist changes after the plan went into hardening, plan the new
netlists as a drop against the earlier plan folder, so that every connection
whose driver and sink are the same ports as before keeps its route, its
channels and its pins, even if the net was renamed:

.. code-block:: sh

   bin/pinplan drop rules.tcl plan plan2      # rules name the new netlists
   bin/pinplan check rules.tcl plan2
   bin/pinplan replay rules.tcl plan2/drop.tcl again -previous plan

Only new and changed nets go through the matching. ``reharden.txt`` then
lists only the masters whose netlist, pins or channels changed, and says
what changed, so a master that is not listed keeps its hardening. A pin that
had to move carries a reason that starts with ``moved:`` in ``pins.csv``,
with its earlier site in the ``previous`` column, and the report lists every
moved pin in its ``Netlist drop`` section. ``drop.tcl`` is the drop as a
difference from the earlier change list; ``replay -previous`` applies it to
the earlier plan and gives the same files again. A drop that changes a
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
       timer's or placer's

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
