==============
Planted faults
==============

CI plants bugs in copies of the chip and of its flow, and fails unless our
checks catch every one. The faults are listed in ``tests/faults/table.csv``.
A script draws each fault by choosing a line at random and an operator from a
fixed list, and the table is committed before any fault is run. Each row
names the check that must catch its fault, so a missed fault shows exactly
which check has a gap.

The table
=========

.. list-table:: columns of the fault table
   :header-rows: 1

   * - column
     - contents
   * - ``id``
     - ``F001``, ``F002`` and so on, never reused
   * - ``file``
     - the file the fault is planted in, from the project root
   * - ``anchor``
     - the text of the faulted line, trimmed
   * - ``occurrence``
     - which of the lines with that text, counted from 1
   * - ``operator``
     - the operator that made the fault
   * - ``replacement``
     - the faulted line, trimmed, or empty where the line is dropped
   * - ``check``
     - the command, run from the project root, that must fail
   * - ``status``
     - ``open``, ``caught``, ``equivalent`` or ``removed``
   * - ``reason``
     - why a row is ``equivalent`` or ``removed``
   * - ``seed``
     - the seed of the draw that added the row

A fault is found by its anchor, not by a line number, so it follows its line
when lines are added above it. For example, row F003 changes the M4 track
line of ``flow/hooks/tracks.tcl`` into a second M5 line, wherever that line
sits in the file.

The rules
=========

The table only grows. A later draw adds rows and never rewrites one, and a
row is never deleted.

A row leaves the run only if its fault does not build or the logic it was
planted in has been deleted. It is then marked ``removed`` with the reason,
and stays listed.

When the faulted line is renamed, moved or rewritten, the same fault follows
it. The row's ``file``, ``anchor`` and ``replacement`` are edited by hand to
the new text, with the same operator applied at the same place, and the
``id`` stays. A row whose anchor is not found fails the run as a table
error, never as a pass.

A fault that is shown to be equivalent, so that no check could tell it from
the original, is marked ``equivalent`` with the argument in ``reason``. It
stays listed, and another fault is drawn over the same files with a new seed.

A check that can't run is never a catch. Rows that are ``open`` or
``caught`` are run every time, and the run passes only if each of them is
caught. ``caught`` records the result of an earlier run and exempts nothing.

Drawing
=======

``tools/faults/draw.tcl`` reads the files named on its command line (globs
relative to the project root, tracked by git), finds every line that at least
one operator can change, and draws with its own random number generator, so a
seed and the same files always give the same draw. It picks a line first,
then an operator that applies to it, then one of that operator's rewrites.
Lines that already have a row are not drawn again. Comment lines and the
comment part of a line are never changed.

The rows were drawn with these commands, one draw over constraints and flow
settings, one over the common RTL and one over the planner. Seeds 3 and 5
drew the replacements for F002 and F007, which are equivalent, over the files
of the draw that had given them.

.. code-block:: text

   tclsh tools/faults/draw.tcl -seed 1 -count 3 'constraints/*' 'flow/*.mk' 'flow/hooks/*.tcl'
   tclsh tools/faults/draw.tcl -seed 2 -count 2 'rtl/common/*.sv'
   tclsh tools/faults/draw.tcl -seed 3 -count 1 'constraints/*' 'flow/*.mk' 'flow/hooks/*.tcl'
   tclsh tools/faults/draw.tcl -seed 4 -count 3 'pinplan/*.tcl'
   tclsh tools/faults/draw.tcl -seed 5 -count 1 'pinplan/*.tcl'

Later rows, for example over the masters' RTL, are drawn the same way with a
seed that the table has not used yet.

.. code-block:: text

   tclsh tools/faults/draw.tcl -seed 6 -count 2 'rtl/core/*.sv' 'rtl/l2slice/*.sv'

``-dry`` prints a draw without adding it, and ``-list`` prints every
eligible line with its rewrites. The new rows are committed before they are
run.

Each file gets the check of its kind. A file whose check does not exist yet
is skipped with a note, so no row is drawn that nothing could catch.
``-check`` names another check for every row of a draw.

.. list-table:: checks by file
   :header-rows: 1

   * - files
     - check
   * - ``constraints/*``, ``flow/*.mk``, ``flow/hooks/tracks.tcl``,
       ``flow/hooks/pdn.tcl``
     - ``tests/constraints/run.sh``
   * - ``flow/hooks/*sides.tcl``, ``baseline/*``
     - ``tests/baseline/run.sh``
   * - other flow hooks
     - ``tests/reduced/run.sh``
   * - ``rtl/core/*``
     - ``tb/core/run.sh``
   * - ``rtl/l2slice/*``
     - ``tb/l2slice/run.sh``
   * - other RTL
     - ``tb/chip/run.sh arrangements/reduced.tcl``
   * - ``pinplan/*``
     - ``tests/planner/run.sh``

Operators
---------

.. list-table:: operators
   :header-rows: 1

   * - operator
     - files
     - fault
   * - ``invert_condition``
     - RTL, SDC, flow and tool Tcl
     - negates the condition of an ``if`` or ``while``
   * - ``swap_equality``
     - RTL
     - ``==`` becomes ``!=`` and the reverse
   * - ``swap_relation``
     - RTL
     - ``<`` becomes ``<=`` and ``>`` becomes ``>=``, and the reverse, in a
       condition or a continuous assignment
   * - ``change_constant``
     - all
     - an integer goes down by one (up from zero), a sized literal up by one,
       and ``'0`` and ``'1`` swap
   * - ``shift_bit_index``
     - RTL
     - a single-bit select moves by one bit
   * - ``swap_concatenation``
     - RTL
     - the first two parts of a concatenation swap
   * - ``drop_reset_assignment``
     - RTL
     - an assignment in a reset branch is dropped
   * - ``scale_number``
     - SDC, make and flow Tcl
     - a number is scaled by 1.2, such as a period, a share or a pitch
   * - ``drop_port_delay``
     - SDC
     - a ``set_input_delay`` or ``set_output_delay`` line is dropped
   * - ``swap_min_max``
     - SDC
     - ``-min`` becomes ``-max`` and the reverse
   * - ``swap_clock``
     - SDC
     - a core clock reference (``$core_ref``, ``$core_period``,
       ``-clock core_clk``) becomes the uncore one and the reverse
   * - ``change_layer``
     - make and flow Tcl
     - a metal layer moves one layer up (M9 down)
   * - ``swap_arguments``
     - flow and tool Tcl
     - two numeric option values swap, or the first two plain arguments of
       a bracketed command
   * - ``negate_comparison``
     - SDC, flow and tool Tcl
     - a comparison in a Tcl condition or ``expr`` is negated (``==`` and
       ``!=``, ``<`` and ``>=``, ``eq`` and ``ne``, ``in`` and ``ni``)

Running
=======

``tools/faults/run.sh`` runs every ``open`` and ``caught`` row, or only the
ids given to it. For each row it copies the files that git tracks into
``build/faults/<id>/tree``, with an empty ``build`` folder of its own, plants
the fault there by its anchor and runs the row's check from the copy's root.
A fault in RTL must first elaborate in Verilator for both masters (the lint
target with warnings allowed). One that does not is reported as ``does not
build``, and its row is then marked ``removed``.

Every check of the table is also run once on an unmodified copy, and a row
counts as caught only if its check passes there. A check that fails on the
unmodified project could not tell the fault from anything else.

Our checks follow one convention, and the runner reads the verdict from it.

.. list-table:: check results
   :header-rows: 1

   * - exit status
     - output
     - verdict
   * - 0
     -
     - passed, so the fault was missed
   * - 1
     - a line that starts with ``FAIL``
     - the check ran and found a failure, so the fault was caught
   * - 1
     - no such line
     - could not run
   * - any other, or a time-out
     -
     - could not run

The runner prints one line per row and keeps it in
``build/faults/summary.txt``. It exits with 0 only if every row it ran was
caught, with 1 otherwise, and with 2 if the table itself can't be read.
``--anchors`` only plants every fault and reports anchors that are not found,
which is quick to run after a change to a faulted file. ``FAULT_JOBS`` sets
how many copies are checked at once (1 by default) and ``FAULT_TIMEOUT`` the
time limit of one check (3600 s by default).

Constraints check
=================

``tests/constraints/run.sh`` compares the SDC and the flow settings with the
figures in ``tests/constraints/expected.tcl``. Each master SDC is read in
``sta`` on a stand-in netlist that has exactly the master's ports, with one
flip-flop behind each port in its clock domain. The l2slice is read with one
home port and with three. The top SDC is read on a stand-in with the chip
ports of the reduced arrangement, as ``tools/arrange.tcl`` writes them.
``sta`` then writes the constraints back with ``write_sdc``, and we compare
every clock, period, uncertainty, port delay at ``-min`` and ``-max``,
driving cell, load and exception with the expected figures, port by port.

Note that a reset port has no input delay, and its synchronizer input is
timed only by the ``set_max_delay`` from the port. ``check_setup`` therefore
lists the reset ports under missing input delays and the synchronizer inputs
under unconstrained endpoints. The check accepts exactly those entries and
fails on any other, and on any warning that ``sta`` gives while it reads the
SDC.

The flow settings are read from make with each master's ``flow/<master>.mk``,
and the track and power grid hooks are run against stand-in commands. The
footprint, die and core areas, the stock pin placer's layers, the pin layers'
tracks and the power grid must match the figures of the physical design
document, and each pin layer's tracks must map onto themselves when the
master is mirrored.

The check then runs itself on eight copies with one bad edit each, such as a
core period of 770 ps, a dropped input delay, an added false path or the stock
M5 track offset, and fails unless each copy fails with the expected message.

Results
=======

.. list-table:: planted faults and their results
   :header-rows: 1

   * - row
     - fault
     - check
     - result
   * - F001
     - the uncore chip outputs lose their ``-max`` delay in the top SDC
     - constraints
     - caught
   * - F002
     - macro halo ``2 2`` becomes ``2.4 2``
     - constraints
     - equivalent
   * - F003
     - the M4 tracks are made on M5
     - constraints
     - caught
   * - F004
     - flit field ``dst`` one bit wide
     - chip testbench
     - caught
   * - F005
     - flit field ``src`` one bit wide
     - chip testbench
     - caught
   * - F006
     - stock pin placer's vertical layer M5 becomes M6
     - constraints
     - caught
   * - F007
     - the router lists a path's first tile before its driver
     - planner tests
     - equivalent
   * - F008
     - ``request_ports`` skips a net's instance ends and keeps its die end
     - planner tests
     - caught, every plan with a chip port stops with an internal error
   * - F009
     - ``hop_count`` turns every abutment into a link to the die
     - planner tests
     - caught by ``plan_square``, a chip net sent around gets no reason
   * - F010
     - the DEF reader also skips the section after one it skips
     - planner tests
     - caught by ``floorplan_sections``, missed before that test

F007 is equivalent. The router keeps a path's list of tiles only to test
whether a tile is already on the path and to break ties between paths of
equal cost and length. Every path out of one driver holds the driver and its
first tile in its first two places, so swapping them leaves the order of the
paths as it was. The pins, nets, change lists and pin DEFs of every planner
test plan came out byte-identical with the fault. F010 was drawn in its place.

F010 was missed at first. The DEF reader skips the sections it has no use
for, such as ``VIAS`` and ``NETS``, and with the fault it skips the next
section as well. None of the planner test floorplans had such a section, but
a master floorplan of the stock flow has ``VIAS`` right before
``COMPONENTS``, so the fault drops every SRAM keep-out of such a floorplan.
``pinplan check`` reads the floorplan the same way and passes those plans. ``floorplan_sections`` now
plans the row case with a block against the leaf's E side twice, once with
the ``VIAS`` and ``NETS`` that the stock flow writes, and requires the same
plan, with every pin clear of the keep-out, from both. Since the reader
parses ``VIAS`` for the supply via pads, the fault no longer drops
``COMPONENTS`` of a stock floorplan, and CI missed F010 again at 47e57d4. The
flow case now also has a ``REGIONS`` section, which the reader skips, right
before ``COMPONENTS``.

The planner rows were first run by hand on copies, since the planner tests
then failed on the unmodified project. Once that was mended,
``tools/faults/run.sh F008 F009 F010`` at e3c7413 passed its clean copy and
caught each row: F008 by ``refusals`` (an internal error on a chip port),
F009 by ``plan_square`` and F010 by ``floorplan_sections``. The planner
tests take about a minute and a half, against about 13 minutes for the
reduced chip end to end.
