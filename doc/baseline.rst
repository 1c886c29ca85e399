======================
Baseline pin alignment
======================

The baseline chip is what a block owner gets without the planner. Each master
keeps the pins that the stock pin placer gave it in its start hardening, and a
short script of the kind an owner writes in a day lines up the pins that must
meet across an abutted edge and adds the feedthroughs that nets between
non-neighbours need. That script is ``baseline/align.tcl``. It writes a plan
folder in the same form as the planner, so the baseline chip goes through the
same hardening and top flows. It makes no timing decision beyond keeping each
pin near where the stock placer put it.

How it places pins
==================

The script reads every master's stock pins and looks at the arrangement one
abutting pair at a time. A top net that joins two neighbours needs its two
pins on one track and layer in die coordinates. Because a master is placed
several times, some copies mirrored, the pins that have to face each other are
collected over all pairs into groups. A group holds master ports, never
instance pins, and gets one offset along its side. In the reduced chip, for
example, core ``home_req_addr[3]`` faces l2slice ``home_req_addr[3]`` across
both ``c0`` and ``s1`` and ``c1`` and ``s0``, so the two ports form one group.
In an MX copy an E or W pin at offset ``f`` lands at ``H - f`` in the die, so
offsets are compared in the frame of each side class (the master sides that
face each other anywhere).

The offset of a group is the mean of its members' stock offsets, moved to the
nearest track that is legal in every master of the group and in every
orientation. Groups are placed first, in order of their offsets, and then the
pins that face nothing, each near its own stock place. A track is legal when:

* it is one of the floorplan's tracks for the pin layer, and so is its mirror
  image ``L - f`` on a side of length ``L`` (the project's track offsets make
  both hold together);
* it keeps one empty track to every other pin on that side, in every master
  that the side faces;
* the pin stays 1 um clear of the corners;
* no power strap of the same layer runs over the track (the strap's width plus
  one wire width on each side).

Pins keep the stock layers (M5 on N and S, M4 on E and W) and the stock pin
shape, which for ASAP7 is 0.024 um wide and 0.084 um deep.

The script stops with an error when two ports of one master would have to
share a track, when a port would have to sit on two sides, or when a net has
more than one driver or more than one load.

Feedthroughs
============

A net between instances that do not abut goes through one instance that abuts
both ends. We prefer the instance that the ends' stock pins already face, then
one whose master already has a free feedthrough of the same kind, so the same
feedthrough serves every copy where it can. In the reduced chip the slice
chain ``s1`` to ``s0`` runs through ``c0``, entering the core on its S side and
leaving on its E side, and the return path runs the other way.

A feedthrough is an input port, two ``BUFx2_ASAP7_75t_R`` and an output port,
appended to the master's synthesized netlist. Its ports are named after the
port that drives it in the first copy that uses it.

.. list-table:: feedthrough names
   :header-rows: 1

   * - object
     - name
     - example
   * - input port
     - ``through_<port>_in``
     - ``through_east_out_flit_in[5]``
   * - output port
     - ``through_<port>_out``
     - ``through_east_out_flit_out[5]``
   * - buffers
     - ``through_<port>_<bit>_entry``, ``..._exit``
     - ``through_east_out_flit_5_entry``
   * - net beyond the feedthrough
     - ``<net>_<instance>``
     - ``s1_east_out_flit_c0[5]``

Every copy of the master gets the feedthrough. A copy that carries nothing on
it must still be legal: its input faces a driving pin or lies on the die edge,
where it becomes a chip port, and its output may face nothing. In the reduced
chip ``c1`` carries the chain ports at the east end of ``s0`` out to the die
edge in this way, so those chip ports sit on ``c1`` pins.

Each master with feedthroughs gets a budget file. Each slice keeps its own
chain share of the uncore period, so the feedthrough ports carry one chain
share as input and output delay against ``uncore_clk``, and the feedthrough
gets the uncore period less two shares. The numbers are taken from the
constraints at run time. At a 1100 ps core period that is 770 ps at each port
and 2200 - 2 x 770 = 660 ps for the feedthrough.

Running it
==========

.. code-block:: text

   eval $(sed -n 's/^\(FOOTPRINT_[WH]\) *= */\1=/p' flow/footprint.mk)
   tclsh tools/arrange.tcl arrangements/reduced.tcl -width $FOOTPRINT_W \
       -height $FOOTPRINT_H -out build/baseline/arrange
   start=build/flow/start
   BASELINE_TOP=build/baseline/arrange \
   BASELINE_MASTERS="core $start/core/results/asap7/core/start
       l2slice $start/l2sliceNSLICE2NHOME1/results/asap7/l2slice/start" \
   BASELINE_OUT=build/baseline/reduced \
   openroad -exit -no_init baseline/align.tcl

.. list-table:: inputs
   :header-rows: 1

   * - variable
     - contents
   * - ``BASELINE_TOP``
     - folder with ``chip.v`` and ``chip.def`` from ``tools/arrange.tcl``
   * - ``BASELINE_MASTERS``
     - pairs of master name and the results folder of its start hardening,
       which holds ``2_floorplan.odb``, ``3_2_place_iop.tcl`` and the
       synthesized netlist (``1_synth.v``, or ``1_2_yosys.v`` where ORFS
       keeps no other)
   * - ``BASELINE_OUT``
     - plan folder to write

The floorplan database gives the die, the tracks, the power straps and the
ports, and the platform views come with it. The plan folder is written next
to ``BASELINE_OUT`` and renamed into place when the run completes, so a failed
run leaves an earlier plan untouched.

.. list-table:: plan folder
   :header-rows: 1

   * - file
     - contents
   * - ``<master>.pins.def``
     - die area and every pin FIXED, orientation N, shape relative to its centre
   * - ``<master>.lef``
     - abstract written by ``write_abstract_lef`` after the pins are put on
       the floorplan database (``baseline/abstract.tcl``)
   * - ``<master>.v``
     - synthesized netlist, with the feedthroughs appended or unchanged
   * - ``<master>.budget.sdc``
     - delays of the feedthrough ports, or one comment line
   * - ``top.v``, ``top.def``
     - top rewired through the feedthroughs, every chip port on its partition
       pin
   * - ``top.sdc``
     - new chip ports, which the top constraints already time
   * - ``changes.tcl``
     - ``add_feedthrough``, ``place_pin``, ``split_net``, ``place_chip_port``
       and ``add_chip_port`` lines
   * - ``reharden.txt``
     - each master whose pins or netlist changed, with the reason
   * - ``report.txt``, ``pins.csv``, ``nets.csv``
     - displacement from the stock pins, feedthrough use, through nets, run
       time

Checking a plan
===============

``baseline/check.tcl`` reads a plan back through OpenROAD's own LEF and
Verilog readers and checks it against the arrangement's ``chip.v``
(``CHECK_PLAN`` and ``CHECK_TOP``). It reports every pin off the top's tracks
in any instance, pins closer than one free track, pins within 1 um of a
corner, facing pins on different nets, nets whose pins do not touch, pins on
the die edge without a chip port, chip ports not on a partition pin of their
net, inputs with no driver, pin DEF and abstract that disagree, and any
``chip.v`` net that the top no longer joins when each feedthrough is taken as
a wire. A feedthrough is any chain of buffers (``BUF*`` and ``HB*`` cells) or
``assign`` statements from an input port to an output port, since the
hardening may trade the plan's two buffers for one hold buffer or none. The
check is also run on the hardened masters: ``flow/final_pins.sh`` writes the
pins of each master's final database, its abstract and final netlist into a
folder laid out like a plan, and checks that folder with the plan's top.

``tests/baseline/run.sh`` builds two small masters with the stock pin placer,
plans a two-by-two chip of them and checks the plan. It also shows the script
refusing bad input without writing anything, and the checker failing on a
copy of the plan with one fault each.

Limits
======

* A through net crosses exactly one instance. A longer route is refused.
* Nets are point to point, as the top generator writes them.
* Budgets exist only for chain ports (``east_*`` and ``west_*``). A
  feedthrough for any other net is refused until its budget is written in.
* SRAMs get no keep-out. They obstruct M1 to M4 only and stand at least
  1.08 um from the die edge, so a pin in front of one is reached over M5 and
  M6.
* Instances may be R0, MX, MY or R180. A side that faces another side both
  plainly and mirrored is refused.
