Planner interfaces
==================

The planner is the Tcl package ``pinplan``, loaded into ``openroad``. It reads
the abutted chip (top netlist, top floorplan, each master's netlist,
floorplan DEF, LEF abstract and SDC) and writes the plan folder. This chapter
fixes its command line, its rules file, the files it writes, its errors and
the procedures that the unit tests call directly.

Coordinates inside the planner are integer database units (DBU) of the DEF
files. The rules file is in microns. Every example below uses the ASAP7 kit's
1000 DBU per micron.

Command line
------------

``bin/pinplan`` is a shell wrapper that runs ``openroad -exit -no_init
-no_splash`` on the package, so it needs ``openroad`` on ``PATH``. The number
of threads is taken from ``PINPLAN_THREADS`` (default 4).

.. list-table:: commands
   :header-rows: 1

   * - command
     - what it does
   * - ``bin/pinplan plan RULES OUTDIR``
     - runs the planning pass and writes the plan folder ``OUTDIR``
   * - ``bin/pinplan drop RULES PLANDIR OUTDIR``
     - plans the netlists that ``RULES`` names as a drop against the earlier
       plan folder ``PLANDIR`` (see `Netlist drops`_) and writes the plan
       folder ``OUTDIR``, with the drop change list ``drop.tcl``
   * - ``bin/pinplan check RULES PLANDIR``
     - checks the legality of a written plan against every instance
   * - ``bin/pinplan replay RULES CHANGES OUTDIR``
     - applies the change list ``CHANGES`` to the inputs named in ``RULES``
       and writes the design files of a plan folder
   * - ``bin/pinplan replay RULES DROP OUTDIR -previous PLANDIR``
     - applies the drop change list ``DROP`` to the change list of the
       earlier plan folder ``PLANDIR`` and writes the design files of the
       drop from the result and the inputs named in ``RULES``

``plan``, ``drop`` and ``replay`` refuse an ``OUTDIR`` that already exists.
They write into ``OUTDIR.tmp-PID`` beside it and rename it to ``OUTDIR``
only when the run has completed, so a refused or failed run leaves no
``OUTDIR``. The temporary folder is removed on failure. ``drop`` and
``replay -previous`` change no file of ``PLANDIR``.

.. list-table:: exit codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - success, or ``check`` found no violation
   * - 1
     - the input was refused (bad or unsupported input, see `Errors`_)
   * - 2
     - wrong command line
   * - 3
     - ``check`` found at least one violation, or could not check something
   * - 4
     - internal error of the planner

Every error is printed to standard error as one line that starts with
``pinplan: error:``.

Rules file
----------

The rules file is a Tcl script evaluated in its own interpreter, in which the
commands below are defined and ``env``, ``file``, ``set`` and the other core
Tcl commands work as usual. A relative path is taken from the folder of the
rules file. Lengths are in microns, slacks in nanoseconds.

.. list-table:: rules commands
   :header-rows: 1

   * - command
     - default
     - meaning
   * - ``tech_lef PATH``
     - required
     - technology LEF
   * - ``lef PATH ...``
     - required
     - cell and macro LEFs (standard cells and SRAMs), in order
   * - ``liberty PATH ...``
     - required
     - Liberty files of the corner used for the prototype timing. A file
       ending in ``.gz`` is decompressed into the temporary folder.
   * - ``master NAME -lef PATH -def PATH -verilog PATH -sdc PATH``
     - one per master
     - LEF abstract, floorplan DEF, gate netlist (module ``NAME``) and SDC
   * - ``top NAME -verilog PATH -def PATH -sdc PATH``
     - required
     - top netlist (module ``NAME``), top floorplan and top SDC
   * - ``pin_layer LAYER -sides SIDES -width UM -depth UM -spacing TRACKS ?-cost UM?``
     - at least one per side; ``-cost`` 0
     - a pin layer for the listed sides, its pin width across the track, its
       depth into the die, the least distance between two pins on that
       layer and side, in tracks, and its cost: layers are filled in order
       of cost, and the cost counts like that much displacement in each use
       of a pin on the layer
   * - ``corner_keepout UM``
     - 0
     - no pin centre within this distance of either end of a side
   * - ``sram_keepout UM``
     - 0
     - halo added around every placed block (SRAM) of a master's floorplan
       before pins are checked against it
   * - ``strap_reach UM``
     - 5
     - a supply strap or via pad on a pin layer that ends within this
       distance of a side blocks the tracks it covers on that side
   * - ``edge_blockage MASTER SIDE FROM TO ?-layers LAYERS?``
     - none
     - no pin centre in ``[FROM, TO]`` along the side, in master coordinates,
       on the listed layers (all pin layers if omitted)
   * - ``dont_touch NET ...``
     - none
     - top-level nets that get no buffer
   * - ``fixed_pin INSTANCE PORT LAYER X Y``
     - none
     - pin centre of one instance port, in chip coordinates
   * - ``buffer_cell CELL ?-count N? ?-wire_rc {R C}? ?-ends {CELL LOAD}? ?-derate LATE? ?-spacing none|even?``
     - required, N = 2, no wire RC, no ends, spacing none
     - buffer used in every channel, N in series; with ``-wire_rc`` (kilohm
       and fF per micron) each channel's budget floor is its delay across
       its own wire, with ``-ends`` the ports' driving cell and load and
       ``-derate`` the late derate in that delay; ``-spacing even`` writes
       the buffers' places (see the channel budgets under `Planning pass`_)
   * - ``tie_cell CELL``
     - ``TIELOx1_ASAP7_75t_R``
     - cell that drives every tie output (see `Tie outputs`_). It must have
       one output and no other signal pin, and it is looked up in the LEFs
       only when a plan needs a tie output. It must drive 0. The planner
       does not read the cell's function, so a cell that drives 1 is
       accepted here and then fails the plan's proof.
   * - ``reset_ports PATTERN ...``
     - ``*rst*``
     - glob patterns of master ports that carry resets
   * - ``transition_budget NS ?-masters MASTERS?``
     - none
     - transition limit written into the budget fragment of every master,
       or of the listed masters only, a positive number of ns, written with
       three decimals in the SDC time unit
   * - ``tiers SLACK ...``
     - ``0.0 0.1``
     - ascending slack thresholds of the interface tiers
   * - ``slack_weight K``
     - 10
     - weight of an instance's ideal is ``1 + K * max(0, -slack)``
   * - ``window -tile N -size N -stride N``
     - 30, 3, 2
     - windowed matching, tile in sites, window and stride in tiles
   * - ``reason_tracks N``
     - 4
     - displacement above which a pin gets a reason
   * - ``route -channel_cost UM -site_cost UM``
     - 200, 20
     - routing costs of a new channel and of a filling segment
   * - ``hold_liberty PATH ...``
     - none
     - Liberty files of the fast corner, one for each file of ``liberty``
       with the same cells (a view with one corner is given again). With
       them the prototype is also timed at that corner, for the earliest
       arrivals of the interface budgets below. A cell of either corner that
       the other lacks stops the prototype with the number of such cells
       and one of them.
   * - ``timing_derate -early F -late F ?-cells PATTERN?``
     - none
     - derates of the prototype timing, on every cell and net, or with
       ``-cells`` on the cell delays of the cells whose library cell matches
       the glob. Give the derates that the chip is judged with.
   * - ``interface_budget ?-setup_margin NS? ?-hold_margin NS?``
     - off; 0 and 0.1
     - writes interface budgets for the ports of nets between instances
       into each master's budget fragment (see Interface budgets)
   * - ``clock_arrival MASTER CLOCK -earliest NS -reference NS``
     - none
     - the clock arrivals that a hardening of ``MASTER`` is expected to
       give its registers on ``CLOCK`` at the fast corner, in ns: the
       earliest, and the reference that its SDC counts port delays from.
       They shift the hold floors of the interface budgets (see Interface
       budgets). Both options are needed and neither may be negative; a
       master that the rules do not name, or a master and clock given
       twice, is refused.
   * - ``prototype -density D ?-points copy|master? ?-skip?``
     - 0.65, ``copy``
     - target density of the prototype placement, raised to 0.05 above the
       fullest copy's utilization where that is higher. With ``-points
       master`` a port's point is the mean over its master's copies (see
       below). With ``-skip`` there is no prototype, every driver and sink is
       put at the centre of its instance and no net has a slack.

Data
----

The unit procedures work on plain Tcl values. Orientations are ``R0``,
``MX``, ``MY`` and ``R180``, and the DEF names ``N``, ``FS``, ``FN`` and ``S``
are accepted for them. Sides are ``N``, ``E``, ``S`` and ``W``, and the
canonical order of sides is N, E, S, W.

.. list-table:: values
   :header-rows: 1

   * - value
     - form
     - example
   * - master
     - dict with ``width`` and ``height``
     - ``width 17280 height 8640``
   * - masters
     - dict of master name to master
     - ``core {width 17280 height 8640}``
   * - instances
     - dict of instance name to a dict with ``master``, ``x``, ``y`` (the
       lower-left corner of the placed instance) and ``orient``
     - ``c0 {master core x 0 y 8640 orient R0}``
   * - die
     - list ``{XL YL XH YH}``
     - ``{0 0 34560 17280}``
   * - grid
     - list ``{START STEP COUNT}`` as in a DEF ``TRACKS`` statement, along
       the axis across the tracks (y for a horizontal layer)
     - ``{24 48 180}``
   * - site
     - list ``{MASTER SIDE LAYER OFFSET}``, where ``OFFSET`` is the pin
       centre along the side in master coordinates (x on N and S, y on E and
       W)
     - ``{core E M4 1224}``
   * - segment
     - dict, see `Segments`_
     -

Sites sort by master name, side in canonical order, layer name and offset
as an integer.

Geometry
~~~~~~~~

``pinplan::geom::point ORIENT WIDTH HEIGHT X Y``
  Returns ``{X' Y'}``, the master point ``(X, Y)`` relative to the lower-left
  corner of an instance of size ``WIDTH`` by ``HEIGHT`` placed with
  ``ORIENT``. ``R0`` gives ``(X, Y)``, ``MX`` gives ``(X, HEIGHT - Y)``,
  ``MY`` gives ``(WIDTH - X, Y)`` and ``R180`` gives ``(WIDTH - X, HEIGHT -
  Y)``. Each orientation is its own inverse, so the same call maps back. Any
  other orientation (``R90``, ``E``, ``MXR90`` and so on) raises an error
  whose message contains ``not supported``.

``pinplan::geom::side ORIENT SIDE``
  Returns the chip side on which master side ``SIDE`` lies. ``MX`` swaps N
  and S, ``MY`` swaps E and W, and ``R180`` swaps both. It is its own
  inverse.

``pinplan::geom::to_chip INSTANCE MASTER SIDE OFFSET``
  Returns ``{CHIP_SIDE COORDINATE}`` for a pin of ``MASTER`` at ``OFFSET``
  on master side ``SIDE`` in ``INSTANCE`` (a dict as in the instances
  table). ``COORDINATE`` is the chip x of a pin on a chip N or S side and the
  chip y on an E or W side. For example ``c0 {master core x 0 y 8640 orient
  MX}`` takes ``S 1000`` to ``N 1000`` and ``E 1000`` to ``E 16280``.

``pinplan::geom::to_master INSTANCE MASTER CHIP_SIDE COORDINATE``
  The inverse of ``to_chip``. Returns ``{SIDE OFFSET}``.

``pinplan::geom::grid_maps AXIS GRID LENGTH ORIENT``
  Returns 1 if the track grid maps onto itself when an instance of extent
  ``LENGTH`` along ``AXIS`` (``x`` or ``y``) is placed with ``ORIENT``, else
  0. ``MX`` and ``R180`` mirror y, and ``MY`` and ``R180`` mirror x. An
  orientation that does not mirror the axis always gives 1. A mirrored grid
  maps onto itself when ``(LENGTH - 2 * START) mod STEP`` is 0. For example
  ``grid_maps y {24 48 180} 8640 MX`` is 1 and ``grid_maps y {12 48 180}
  8640 MX`` is 0.

``pinplan::geom::track_legal AXIS GRID LENGTH ORIENTS OFFSET``
  Returns 1 if ``OFFSET`` equals ``START + k * STEP`` with ``0 <= k <
  COUNT`` and, for every orientation in the list ``ORIENTS`` that mirrors
  ``AXIS``, ``LENGTH - OFFSET`` is on the grid too. Else 0.

Segments
~~~~~~~~

``pinplan::topo::segments DIE MASTERS INSTANCES``
  Returns the list of segments of the floorplan. A segment is a stretch of
  positive length on which an instance side abuts another instance, or lies
  on the die boundary. Its keys are:

  .. list-table::
     :header-rows: 1

     * - key
       - meaning
     * - ``a``, ``a_side``
       - the instance and its chip side. For an abutment ``a`` is the west
         instance (``a_side`` E) or the south one (``a_side`` N).
     * - ``b``, ``b_side``
       - the other instance and its chip side (W or S), or two empty
         strings on the die boundary
     * - ``axis``
       - ``x`` for a horizontal stretch, ``y`` for a vertical one
     * - ``at``
       - the chip coordinate of the edge across the axis
     * - ``from``, ``to``
       - the chip coordinates of the ends along the axis, ``from < to``
     * - ``self``
       - 1 if ``b`` has the master of ``a``, ``b``'s master side is
         ``a``'s master side, and every offset faces the same offset, else 0

  The list is sorted by ``a``, then ``a_side`` in canonical order, then
  ``from``. Abutments and boundary stretches of one side sort together by
  ``from``. The procedure raises the input errors ``overlap``, ``gap`` and
  ``outside die`` of the errors table.

Site classes
~~~~~~~~~~~~

``pinplan::sites::classes MASTERS INSTANCES SEGMENTS SITES``
  ``SITES`` is the list of legal sites of all masters. Two sites face each
  other when, in some pair of abutting instances, they lie on the same layer
  at the same chip coordinate on the shared segment. The procedure returns
  the site classes, the sets of sites joined by facing, closed transitively,
  sorted by their first site. Each class is a dict:

  .. list-table::
     :header-rows: 1

     * - key
       - meaning
     * - ``sites``
       - the sorted member sites
     * - ``pairs``
       - one ``{A SITE_A B SITE_B}`` for every instance pair in which two
         members face, with ``A`` and ``B`` as in the segment
     * - ``boundary``
       - one ``{INSTANCE SITE}`` for every copy in which a member lies on the
         die boundary
     * - ``blocked``
       - one ``{INSTANCE SITE}`` for every copy in which a member faces a
         position of the abutting instance that is not in ``SITES``
     * - ``self``
       - 1 if a pair has ``SITE_A`` equal to ``SITE_B``, else 0

  A class with ``self`` 1 never carries a directed net.

Routing
~~~~~~~

``pinplan::route::path MASTERS INSTANCES SEGMENTS FROM TO ?options?``
  Routes one net over the graph of tiles, in which each segment that is not
  ``self`` is an edge between its two instances and each boundary segment is
  an edge to the node ``die``. ``FROM`` and ``TO`` are instance names or
  ``die`` (a chip port). It returns a dict:

  .. list-table::
     :header-rows: 1

     * - key
       - meaning
     * - ``hops``
       - one ``{INSTANCE IN_SIDE OUT_SIDE}`` per tile from the driver to the
         sink, with master sides, and an empty ``IN_SIDE`` on the driver's
         tile and ``OUT_SIDE`` on the sink's. ``die`` is not a hop.
     * - ``segments``
       - indices into ``SEGMENTS`` of the crossed segments, in path order
     * - ``cost``
       - the cost of the path

  The cost is the Manhattan length from ``-from_point`` through the
  midpoint of each crossed segment to ``-to_point`` (a die endpoint adds no
  length), plus ``-channel_cost`` for every tile between the ends that has
  no free matching channel, plus ``-site_cost * (used + 1) / free`` for each
  crossed segment with ``{used free}`` in ``-load``. A segment with ``used``
  at least ``free`` is not crossed. Among paths of equal cost, the one with
  fewer hops wins, then the one whose list of instance names sorts first.
  With no path the procedure raises an error containing ``no route``.

  .. list-table:: options
     :header-rows: 1

     * - option
       - default
       - meaning
     * - ``-from_point {X Y}``, ``-to_point {X Y}``
       - the tile centre
       - driver and sink in chip coordinates
     * - ``-from_side SIDE``, ``-to_side SIDE``
       - free
       - master side to which the driver port or the sink port is tied
     * - ``-channels LIST``
       - empty
       - existing channels, each ``{MASTER IN_SIDE OUT_SIDE BUSY}`` with
         ``BUSY`` the list of instances in which it already carries a net
     * - ``-channel_cost C``
       - 200000
       - cost of a new channel, in DBU
     * - ``-site_cost C``
       - 20000
       - scale of the segment fill cost, in DBU
     * - ``-load DICT``
       - empty
       - segment index to ``{used free}``
     * - ``-accept COMMAND``
       - none
       - a path is taken only where ``COMMAND PATH`` returns 1, with
         ``PATH`` the dict that the procedure would return. The search goes
         on past a rejected path.

Ideal crossings
~~~~~~~~~~~~~~~

``pinplan::ideal::crossings FROM_POINT TO_POINT SEGMENTS ?SPANS?``
  Returns the ideal chip coordinate of a net on each of the path's
  ``SEGMENTS`` (segment dicts, in path order). Starting with ``R`` at
  ``FROM_POINT``, for each segment: where the line from ``R`` to
  ``TO_POINT`` crosses the segment's edge (``at``), the coordinate along the
  axis is interpolated and rounded to the nearest integer. Where the line
  does not cross the edge, the sink's coordinate along the axis is taken.
  The value is clipped to the segment's span ``{LO HI}`` from ``SPANS``
  (default ``from`` and ``to``), and ``R`` moves to that point on the edge.
  For example, from ``{1000 1000}`` to ``{9000 5000}`` over a vertical edge
  at x 5000 spanning 0 to 8640 gives 3000.

Site assignment
~~~~~~~~~~~~~~~

``pinplan::assign::match PORTS SITES ?-tile N? ?-size N? ?-stride N? ?-valid COMMAND?``
  Assigns ports to sites along one side. ``PORTS`` is a list of ``{NAME
  IDEALS WEIGHTS}``, with one ideal offset and one weight per instance, and
  ``SITES`` a list of ``{NAME OFFSET ?EXTRA?}`` of free sites, offsets and
  extras in database units. The cost of a port on a site is the sum over its
  instances of ``weight * (|offset - ideal| + extra)``, the extra being 0
  when not given (the planner passes the layer's ``-cost``). It
  returns a dict with ``assignment`` (port name to site name, in the order of
  ``PORTS``), ``cost`` (the sum over assigned ports) and ``unplaced`` (port
  names). Defaults are a tile of 30 sites, windows of 3 tiles and a stride of
  2 tiles.

  Every placed port gets its own site. The order of ``PORTS`` is their
  priority: when there are fewer sites than ports, the last ports of the
  list are unplaced. When all sites fit in one window the assignment has the
  least total cost. With ``-valid``, ``COMMAND PORT SITE`` is called for the
  pairs of a window and a pair for which it returns 0 is never chosen. A
  port left with no valid site is unplaced.

  Longer sides are split into windows. The sites are sorted by offset and
  each port's preferred index is that of its cheapest site. A window covers
  ``size`` tiles from its start, takes the unplaced ports whose preferred
  index lies before the start of the next window (all of them in the last
  window), and the free sites from its own range and any left free before
  it. It grows by one tile at a time until its free sites at least equal its
  ports. The window is solved exactly by shortest augmenting paths, and the
  ports that land before the start of the next window are kept. The rest go
  on to the next window, which starts ``stride`` tiles later.

``pinplan::assign::tier KIND SLACK THRESHOLDS``
  Returns the tier of a net: 0 for ``fixed`` and ``dont_touch``, 1 for
  ``clock`` and ``reset``, and for other kinds ``2 + i``, where ``i`` is the
  number of thresholds at or below ``SLACK``. An empty ``SLACK`` (no timing)
  gives the last tier, ``2 + [llength THRESHOLDS]``.

Planning pass
-------------

The pass reads and checks the inputs, runs a prototype to find where each
port's driver and sinks sit and how much slack its nets have, routes every
net that leaves an instance over the tile graph, computes the ideal
crossings on the chosen segments, assigns sites tier by tier, and writes the
edits.

A site is legal where its track maps onto itself in every orientation in
which the master is placed, it keeps ``corner_keepout`` from both ends of
the side, no edge blockage covers it, and the pin rectangle stays clear of
the keep-outs of the master's floorplan DEF. Those are every placed block
(an SRAM) on the layers that its LEF uses, grown by ``sram_keepout``, and
every supply strap or via pad on the pin's layer that ends within
``strap_reach`` of the side. A strap is a ``SPECIALNETS`` wire. A via pad is
the metal shape on the pin's layer of a ``SPECIALNETS`` via, placed on the
point that the via follows, as the DEF's ``VIAS`` section or else the
technology LEF defines that via. A strap or pad blocks each track whose pin
would come closer to it than the layer's ``SPACING``, because a pin on such
a track can only leave the edge on another layer. A via that neither of
them defines is refused with a message that names it, because leaving its
pads out would put pins on blocked tracks. The abstract's ``OBS`` are not
used. ``write_abstract_lef -bloat_occupied_layers`` turns every layer that
holds a shape into one obstruction over the core, and with the SRAM halo on
top of it no edge would keep a site.

The prototype places the whole chip flat with the global placer. Each copy's
cells are fenced to its master's rows by an exclusive region, and its SRAMs
are fixed where the master's floorplan DEF puts them, mirrored with the
copy. The top has no cells, so every cell belongs to a fence. The flat chip
is then timed with the top SDC on placement parasitics (the platform's
``setRC.tcl`` gives the layer RC). We place flat, rather than each master
alone, so that a copy's cells are pulled towards the neighbours that its
ports talk to. Copies of one master therefore get placements of their own,
and their ideals can differ.

A port's point is the mean position of the cells of its copy that drive it
(an output) or that it drives (an input). With ``-points master`` the points
of one master port are averaged over the copies in master coordinates and
mapped back into each copy, so every copy sees the same logic position. The
hardening places one master for all copies, so the mean is the better guess
of where the logic will sit, and placement noise between copies no longer
pulls a shared pin apart. Its slack is the worst setup slack
at the sink pins of its top-level net in the other instance or at the chip
port, and its wire delay is the latest arrival at those sinks less the
arrival at the driver pin. A chip port has no place until the plan puts it
on its partition pin, so it is taken to lie straight out from the other end
of its net, and it pulls no crossing along the edge.

Each master port gets one side, shared by every copy. When a net reaches
ports that have no side yet, every combination of sides for them is tried.
For each combination the nets of those ports are routed one after another,
each against the ones routed before, and the combination whose nets all
route at the least total cost wins. A bit of a bus first tries the sides of
the bit below it and keeps them where all its nets route, which keeps a bus
on one side and saves trying every combination for every bit. A net is
routed only over paths that agree with the sides already given to its
ports.

Two facing sites carry the same ports in every copy. So once a port of one
master faces a port of another across one pair of sides, it faces that same
port wherever the two masters meet across those sides again. The planner
keeps a table of these facings, and a path is taken only where every
crossing agrees with it. An intermediate tile carries the net on a channel
of its master, a new input and output port joined by ``-count`` buffers (a
bare wire on a ``dont_touch`` net). A channel made for one copy is reused in
another copy where it runs between the same sides, is free there, and its
ends agree with the facing table. Where the table ties a net's port to the
input of a bare-wire channel, a net that could take buffers rides that bare
channel, while a ``dont_touch`` net never rides a buffered one.

The channels of a path are chosen tile by tile from the driver. A tile takes
the channel whose input the table ties to the port before it. Where the
table ties nothing, the tile takes the first free channel, in the order the
channels were made, whose input agrees with the table (and, in the tile next
to the sink, whose output agrees with the sink port), or otherwise a new
channel. When a later tile cannot agree with that choice, the tile tries
its next free channel and then a new one before the path is given up. Only
a facing conflict makes a tile try another channel. The test that every
copy which leaves a channel unused can still drive its input (see below) is
made on each choice as the search reaches it, and its first failure rejects
the path as a whole, so the router then routes the net without that test.

Arrangement B shows why the search must go back. Its response from ``s0``
to ``c0`` passes channels in ``c2`` and ``c1``, and the channel that it
takes in ``c1`` is free in ``c2``. While the one-hop response of the same
bit to ``c1`` is not yet routed, that channel is the first free one in
``c2`` for the next bit of the response to ``c0``. Its input agrees there,
since in ``c2`` it faces the slice, but its output already faces
``core/home_resp_data`` of the earlier bit in ``c0``, so no channel in
``c1`` can continue the path. Taking each first choice for good, the
planner found no channel for that bit and ripped up the earlier bit, which
then did the same to it. On B's start floorplans the prototype's slack puts
the bits of one response in different tiers, so the one-hop responses that
end this exchange come too late, and the pass stopped with ``no route for
net s0_home0_resp_data[10] from s0 to c0``. The seams were never short of
sites. The unit test ``tests/planner/two_hop.tcl`` builds the same row at
8.64 um a tile and orders its nets by name to reach the same state.

When no path agrees with the table, the nets whose facings stand in the way
are ripped up and routed again after this one (at most three times for each
net). When the sides of the net's own ports leave no path, the nets of one
of those ports are ripped up and its side is chosen again (at most three
times per port). If neither helps, the planner stops with ``no route``.

Ports whose pins must face each other in some pair of copies are placed as
one group, and a group is placed on a site class. A group's tier is the
lowest tier of its nets. Fixed pins are placed first. Within a tier, groups
whose first member (by master, then side) lies on the same master side are
matched together by ``pinplan::assign::match``, with the ideals of all
member ports in all copies mapped to the first member's side, and in order
of their worst slack. The layers of the side are taken in order of their
``-cost``: the rounds below first use only the cheapest layers, and the ports
left over go on to the layers of the next cost, and so on. A window holds a
few micrometres of sites, so a cost alone could not keep a crowded window's
ports off a costlier layer that lies closer; the order makes the choice
independent of the window size. Within one cost, the
first round uses every ``-spacing``-th track of each layer (the phase with
the most free tracks), a second round any free track. A placed pin removes the tracks within ``-spacing`` of it on its
layer and side. A slot is valid for a group only where, in every copy, each
input faces an output of its own net or a chip port on the die boundary, no
two outputs face each other, each crossing of a routed net faces its
partner, and members of the group on one master side and layer lie at
least ``-spacing`` tracks apart. A group holding a channel input that some
copy leaves unused is placed after every other group, because that input
must face an output. Groups on a side that faces its own mirror image are
matched as described in `Mirrored seams`_.

A pin that ends more than ``reason_tracks`` tracks of its own layer from its
ideal in some copy gets the first reason of this list that applies:

.. list-table:: pin reasons
   :header-rows: 1

   * - reason
     - when
   * - ``fixed``
     - the pin is fixed by the rules or the top floorplan
   * - ``copies disagree``
     - the ideals of the copies lie more than ``2 * reason_tracks`` tracks
       apart
   * - ``taken by a pin of higher priority``
     - the best site is held by a pin of a lower tier number
   * - ``keep-out or blockage``
     - the best position is not a legal site (keep-out, edge blockage,
       corner, or a blocked facing position)
   * - ``tied to its partner``
     - the pin's group holds other ports whose ideals pulled it
   * - ``side full``
     - the best site went to a pin of the same tier

A net whose path has more tiles than the shortest path over the tile graph
is reported as sent around, with the first reason that applies: ``port side
fixed by an earlier net``, ``segment full``, or ``cheaper with an existing
channel``.

An input of a copy that no top-level net drives (an unused channel input) is
driven by the facing output, or, on the die boundary, by a new chip port
``<instance>_<port>`` that ``top.sdc`` holds at 0 by ``set_case_analysis``.
Each one is listed in ``report.txt``. The router first tries to make sure
that such an input can be driven. It uses a channel in a tile only where,
in every copy that the channel leaves unused, the channel's input side lies
on the die boundary or faces a neighbour whose port is tied to that input
by the facing table. That port drives the channel in another copy, so it is
an output. Where no route meets this rule, the net is routed without it,
and the input that is left facing no tied port gets a tie output in the
neighbour's master (see `Tie outputs`_). The plan of arrangement A's
reduced chip, the one that CI runs, has no tie output.

A buffered channel's budget comes from the prototype where the net was
timed there. The net may take its wire delay plus any positive slack, and
the channel gets the fraction of that which lies in its tile by route
length, at least 0.1 of it. For example a net with 0.6 ns of slack, 0.02 ns
of wire delay and 40% of its length in the channel's tile gives the channel
0.248 ns. A net with no timing (no prototype, or a sink the timer does not
reach) gives the channel the same share of half the fastest clock period of
the top SDC. The prototype has no buffers in the channels, so no budget is
set below the least delay of the channel's ``-count`` buffers, taken as the
smallest entry of the buffer cell's ``cell_rise`` and ``cell_fall`` tables in
the Liberty files (24 ps a buffer for ``BUFx2_ASAP7_75t_R`` at the slow
corner).

With ``buffer_cell ... -wire_rc {R C}`` (resistance in kilohm and
capacitance in fF per micron, the platform's signal wire) each channel has
a floor of its own, the delay of the channel across its own wire as the
master's constraints time it at the slow corner. The channel's length is
the Manhattan distance between its input and output pins in the master,
and its buffers sit at even spacing on it, so the wire falls into
``-count`` + 1 equal pieces. With ``-ends {CELL LOAD}`` (the driving cell
and load, in fF, that the master SDC puts on its ports) the first stage is
that cell driving the first piece and the first buffer's input, taken as
its delay at that load less its delay at no load, as the timer takes a
driving cell. Each buffer then drives its piece and the next buffer's input,
or the port load after the last piece. A stage's delay and output
transition are read from the cell's ``cell_rise``/``rise_transition`` and
``cell_fall``/``fall_transition`` tables at the transition of the stage
before it (none at the first stage), bilinear between the table's points
and linear beyond them, and each piece adds its Elmore delay. The floor is
the larger of the rising and falling totals, scaled by ``-derate`` or else
by the largest late ``timing_derate`` that covers the buffer cell. Without
``-ends`` the first piece is an Elmore delay into the first buffer and the
last buffer has no load past its piece. For arrangement B (one
``BUFx2_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R`` and 1 fF at the ports, 32.3
ohm and 0.173 fF a micron, 1.05 derate) a channel of 76 um gets 84.2 ps, and
one of 100 um 104.3 ps; two buffers would need 117.9 and 139.4 ps. The
planner refuses the rule when the Liberty files lack those tables for
either cell, indexed by input transition and then output load, or the
buffer's input capacitance. B's rules take R and C from the platform's
``setRC.tcl`` and the ends and derate from B's constraint variables.

With ``-spacing even`` the plan also holds ``<master>.place.txt``, a line
per channel buffer with its instance name and the centre, in microns of
master coordinates, of its even spacing on the straight line from the
channel's input pin to its output pin (buffer j of N at (j + 1)/(N + 1)
of the way). The hardening moves each buffer there right after global
placement and detailed placement legalizes it, because the placer sees the
same wirelength wherever the buffers sit on that line. In B's first planned
run it left one buffer at each end, the first driving the whole wire.

Every floor is rounded up to the 0.001 ns that the change list holds, so no
budget is written below it. A channel used in several copies keeps the
smallest budget, and
``report.txt`` counts the budgets of each kind and states the floor (with
``-wire_rc``, the range of the channels' floors and how many budgets sit at
theirs). SDC times are taken in the
time unit of the first Liberty file (ps for ASAP7), so the change list holds
the budget in ns and ``<master>.budget.sdc`` in that unit.

Interface budgets
~~~~~~~~~~~~~~~~~

Each master is hardened against its own SDC, whose port delays are an
estimate of its neighbours written before any of them was built. Where the
prototype shows a crossing path that the estimate misses, ``interface_budget``
writes port delays into the master's budget fragment that describe the
neighbours as the prototype sees them. One netlist and one pin set serve
every copy, so each port takes the worst of its copies. A budget comes only
from the prototype's timing, never from a judged layout or from the name of
a block or port.

The prototype is timed with ideal clocks, since no tree is built, and with
the derates of ``timing_derate``. A path is measured from the clock pin of
its launching register (or SRAM) to its endpoint and split at the driver pin
of the top-level net: the *output share* runs from the launch to the driver
pin, the *input share* from the driver pin to the endpoint. Only nets
between two instances get interface budgets, and only at the net's driver
port and its sink port. A net through channels counts the channels in its
input share, and the channel ports keep their channel budgets. Chip ports
keep the SDC's budgets. Budgets are computed afresh in every pass, so a
drop that changes a port's neighbour changes its budget, unless the drop
leaves the port's master alone and the fresh budget is no stricter (see
`Netlist drops`_).

Setup. A net whose worst setup slack ``S`` at its sinks (slow corner) is
below ``-setup_margin`` has a deficit ``D = setup_margin - S``. The margin
stands for what the masters' SDCs get wrong about the chip even when both
sides close exactly to them, which the prototype cannot show because it
times the chip, not the masters. ``D`` is
shared between the two sides in proportion to their shares of the worst
path through the net's worst sink: the driving copy's output port is
tightened by ``D * output / (output + input)`` and the sink copy's input port
by the rest. The fragment adds that amount to every maximum delay that the
master's SDC gives the port (``set_output_delay -max`` or
``set_input_delay -max``), so a budget is never looser than the SDC. A port
with several copies or nets takes the largest amount.

Hold. With ``hold_liberty``, the earliest arrival ``A`` at the driver pin of
each net is read at the fast corner, with the early derates, from the
launch, over every copy. A sink port's minimum input delay on the launching
clock is raised to ``A + T - U - hold_margin``, where ``U`` is the largest
hold uncertainty of the top SDC and ``T`` is the clock-tree term of the
pair of masters. Where the rules give ``clock_arrival`` for both the
driving copy's master and the sink copy's master on the launching clock,
``T`` is the driving master's earliest arrival less the sink master's
reference arrival; otherwise ``T`` is 0. The fragment applies the floor
only to the minimum input delays of that port that the SDC gives on a clock
of the same name, and only where it is above the SDC's figure. A port that
several nets or copies reach takes the smallest value, and a copy without a
floor (a sink of a chip port, a net that the timer does not reach, a driver
pin whose earliest arrival raises nothing even with the largest ``T`` of
the net's sink copies, a copy whose own floor is not above 0) counts as 0,
so that port is not raised. The reason of a floor with a ``T`` from the
rules names it as ``clock trees``.
Copies launched from clocks of different names also leave the port as the
SDC gives it. A port whose launching clock has no delay of that name in the
master's SDC (a core-clock request into the slice, whose SDC knows only the
uncore clock) keeps the SDC's figure as well.

The prototype has ideal clocks, so ``A`` leaves out both clock trees. The
input delay counts from the capturing master's clock at its reference
register, while the data leaves the launching master at that master's own
clock arrival, so a launching tree shorter than the capturing reference
brings the data earlier by the difference, and a longer one brings it
later. The launching side's repair can also make its logic faster than the
unrepaired prototype. Without ``clock_arrival`` the margin covers both.
Arrangement A's rules give no ``clock_arrival`` and derive 0.12 ns: the
start hardenings of arrangement A put register clock arrivals between 59
and 140 ps at the slow corner (uncore clock in the core, 59 to 73 ps; in
the slice, 114 to 140 ps), so a launching tree can be up to 81 ps shorter
than a capturing one, and 40 ps is left for the launching logic.

With ``clock_arrival`` the trees are in ``T`` and the margin covers the
launching logic and how far a hardening's trees may lie from the figures
of the rules.

A raised minimum delay is looser than the SDC on hold, and each master is
judged against its SDC alone as well, so a floor can cost a master its
hold against the SDC. Arrangement B's rules therefore give no
``hold_liberty`` and raise no floor. Planned with floors (a 0.06 ns margin
and the start hardening's clock arrivals, response floors of 9 to 43 ps),
B's core missed hold against its SDC alone by 8.6 ps.

The full-size rules derive a setup margin of 0.12 ns from the home
response, the longest crossing. The slice closes its output to 585 ps
after its own mean clock arrival (127 ps in the start hardening), and the
core counts its input from 605 ps after its own (66 ps), so data that meet
both SDCs exactly arrive 127 + 585 - 66 - 605 = 41 ps later than the core
assumes. The derates that the masters' SDCs leave out add about 75 ps on
that path (10% of the SRAM's 240 ps, and 5% of about 840 ps of logic and
both trees), 116 ps in all.

Arrangement B's rules add to those 0.12 ns the padding that the core's
hold repair puts behind every response input, which the unrepaired
prototype cannot see. The core's SDC counts the responses' minimum delay
of 0 from its uncore reference register, while core-clock registers
capture them: at the fast corner the core clock reaches its registers at
114.0 ps and the uncore reference at 32.3 ps (B's start hardening), the
clock ports' driving cells add 16.2 and 4.1 ps, and with 10 ps of hold
uncertainty and the flow's 15 ps hold margin a response path needs about
119 ps, 108 ps of them in buffers beyond its input buffer. Those buffers
are about 2.25 times slower at the slow corner, about 0.24 ns, so B's
margin is 0.36 ns. The input side's part of each deficit tightens the
core's response inputs and the output side's part the slice's response
outputs, so both hardenings close those paths with the padding counted.
Planned so, B's crossing paths met setup with no failing endpoint, and
the core met hold against its SDC alone.

Every budget line of the fragment carries its reason in a comment, and
``report.txt`` lists every port whose minimum delay was raised and every
port that was tightened, with its amount.

For example, a core input ``home_resp_data[5]`` is driven from slice
``s2`` in copy ``c0`` and from ``s0`` in the mirrored copy ``c2``. With a
setup margin of 0.02 ns the prototype gives:

.. list-table:: worked example
   :header-rows: 1

   * - copy
     - slack ``S``
     - output share
     - input share
     - deficit ``D``
     - output port
     - input port
     - earliest arrival ``A``
   * - c0
     - 0.010 ns
     - 0.620 ns
     - 0.410 ns
     - 0.010 ns
     - 0.006 ns
     - 0.004 ns
     - 0.301 ns
   * - c2
     - -0.040 ns
     - 0.640 ns
     - 0.400 ns
     - 0.060 ns
     - 0.037 ns
     - 0.023 ns
     - 0.287 ns

The slice's ``home_resp_data[5]`` output is tightened by 0.037 ns and the
core's input by 0.023 ns, both from ``c2``. With a hold uncertainty of
0.010 ns and a margin of 0.12 ns, the core's minimum input delay on the
uncore clock is raised to 0.287 - 0.010 - 0.12 = 0.157 ns, unless the SDC
already gives more.

Three procedures do the arithmetic, on values in ns:

``pinplan::budget::split SLACK OUTPUT INPUT MARGIN``
  The list ``{OUTPUT_AMOUNT INPUT_AMOUNT}`` of a net's setup deficit, both
  0.0 when ``SLACK`` is not below ``MARGIN``. When ``OUTPUT + INPUT`` is not
  positive the deficit is split evenly.

``pinplan::budget::hold_floor ARRIVAL UNCERTAINTY MARGIN``
  ``ARRIVAL - UNCERTAINTY - MARGIN``, or an empty string when that is not
  above 0, since a minimum delay of 0 or less raises nothing.

``pinplan::budget::tree_term ARRIVALS LAUNCH CAPTURE CLOCK``
  The clock-tree term ``T`` of a floor: ``ARRIVALS`` is the dictionary
  ``{MASTER {CLOCK {EARLIEST REFERENCE}}}`` of the rules' ``clock_arrival``
  entries, and the result is ``LAUNCH``'s earliest arrival of ``CLOCK``
  less ``CAPTURE``'s reference arrival of it, or 0.0 when either master
  has no entry for ``CLOCK``. It may be negative.

``pinplan::budget::merge ENTRIES``
  ``ENTRIES`` is a list of ``{MASTER PORT DIRECTION BOUND VALUE CLOCK
  REASON}``. The result keeps one entry for each master, port and bound:
  the largest value for ``max``, the smallest for ``min``, with the entry
  that gave it (the first in list order on a tie). Two ``min`` entries
  above 0 on clocks of different names give a ``min`` entry of 0.0 on the
  first one's clock. The result is sorted by master, port (dictionary
  order) and bound. Entries of 0 are kept here, and the plan leaves them
  out.

The master is judged against its own constraints twice (acceptance
chapter): with its SDC and the fragment that ``<master>.judge.sdc`` holds
(the channel budgets, the transition budget and the raised minimum
delays, without the setup budgets, so a port whose setup budget the plan
tightened is judged at the SDC's figure), and with its SDC alone. A
raised minimum delay is looser than the SDC's own figure on hold, so a
master with one can miss hold against its SDC alone; every such port is
listed, and its paths must show no hold violation in flat timing. The
signoff tool's constraint check asks every minimum input delay to be at
most 0 against the mean clock arrival, so it fails a master with a raised
one.

Netlist drops
~~~~~~~~~~~~~

A drop is a new set of netlists for a chip that has been planned already.
``drop`` plans it against the earlier plan folder, so that what did not
change stays as it was and only the masters that did change need hardening
again. The rules name the new netlists and the earlier floorplan. The pass
is the one of ``plan``, prototype and budgets included, except that routes,
channels and pins of unchanged connections are taken from the earlier change
list. ``drop`` reads ``changes.tcl``, ``top.def`` and every
``<master>.pins.def`` of the earlier folder, so a folder written by
``replay`` serves as well as one written by ``plan``.

A *connection* is one route of the pass, from a driver to one of its sinks,
each written ``instance/port``, or ``die/port`` for a chip port (as in
``nets.csv``). A connection of the drop *matches* an earlier ``route`` line
with the same driver and the same sink, where a chip port end is matched by
the other end alone: ``s1/mem_req`` to the chip port ``s1_mem_out`` matches
the earlier ``route s1/mem_req die/s1_mem_req``. The match is unique,
because an instance port reaches at most one chip port: a net has one
driver, a net that an instance drives has one sink, and two chip ports
could only share a net through an ``assign``, which the planner refuses.
Net and chip port names play no part, so a net or a chip port that was
only renamed keeps its route and its pins.

A matched connection is *unchanged* unless one of two exceptions makes it
*new*: it is on a ``dont_touch`` net and its earlier route passes a
buffered channel, or an end port is now fixed by the rules or the top
floorplan on another side than its earlier pin. Every connection that
matches no earlier line is new as well, and an earlier ``route`` line that
no connection matches is *removed*.

Routes and channels
  An unchanged connection keeps its route: the same tiles, the same channel
  in each of them, and the sides of the earlier pins of its ports. These
  kept routes are committed before anything else is routed, and the sides
  of their end ports are held like those of fixed pins. New connections are
  then routed as in ``plan``, against the kept routes. They may take an
  earlier channel in a copy where it carries nothing.

  A kept route can be *released* for a new connection. It is then routed
  again as a new connection, and its end ports and channel ports keep their
  earlier sites only where they end another kept route. There are two
  cases:

  * A ``dont_touch`` connection whose earlier route passed a buffered
    channel needs a bare one, and the bare channel faces the same ports in
    every copy. So every unchanged connection whose earlier route passes one
    of those buffered channels, in any copy, is released before routing
    starts.
  * A new connection that finds no route, after the rip-ups of the planning
    pass, releases the kept routes in its way, once. These are found on a
    path that ignores the facing table, taken first with the port sides as
    they are and then with the sides of its ports that only kept routes
    hold set free: the kept routes whose facings the path contradicts, and
    the kept routes that end at a freed port whose side the path changes.
    The released routes are uncommitted, and a port side that no kept
    route or fixed pin holds any more is held only by the new routes that
    use it, or is free again where there are none. The connection is then
    routed again at once, and the released connections follow it in the
    queue.

  Each new connection releases kept routes at most once, and the
  connections routed again after it are ripped up only within the bounds of
  the planning pass. A connection that still finds no route stops the drop
  with ``no route``.

  Every earlier channel keeps its index, sides and buffering. One that
  carries no connection when routing is done is removed. New channels of a
  master are numbered on from one above the highest index that the master
  has in the earlier change list, in the order they are made, so an index
  never names two different channels in a plan and its drop.

Kept pins
  A port of a master *keeps* its earlier site when it is still a port of
  the master and either ends a kept route in some copy, or carries no
  connection in any copy, in the drop and in the earlier plan. A channel
  port keeps its earlier site when its channel carries a kept route in some
  copy. Fixed pins are placed first, as always. Then every group that holds
  a kept port (a *kept group*) is placed with one of its kept ports on that
  port's earlier site, which puts the other members where they face it. A
  group is named by its first port, and its *key* is the name
  ``master/port`` of its first kept port, with ports sorted by master and
  then by port name in dictionary order (channel ports under their final
  names). Kept groups are placed in order of tier and then of key (in
  dictionary order), and each tries its kept ports in that order until the
  placement is valid by the slot rule of the planning pass above. A kept
  group that holds a channel input which some copy leaves unused comes
  after every other kept group.
  If it is not valid yet, but all its sites are legal and free, its sites
  are held, because the output that it must face may not be placed yet,
  and it is tried again first in the last round, the one of the groups
  with an unused channel input.

  The remaining groups, new ones and kept ones that could not stay, are
  placed tier by tier on the free sites with the windowed matching, as in
  ``plan``. A *free site* is a legal site that no placed or held pin of the
  same master, side and layer comes within ``-spacing - 1`` tracks of.

Displacement
  A group of a higher priority (a lower tier number) may take the sites of a
  kept group in two cases, both decided for each master side right after
  the matching of a tier. A group's *distance* is the distance along the
  side from its anchor's offset to the weighted median of the ideals of all
  its members in all copies, mapped to the anchor's side (the median that
  the pin reasons use), and the *candidates* are the kept groups that sit
  on their earlier sites, have their anchor on the same master side and
  have a higher tier number (a group with an unused channel input counts as
  tier 100, as it does in ``pins.csv``). Candidates are tried in order of
  the distance from their anchor's offset to the group's median, and then
  of key.

  * A group that the matching placed, but whose distance is more than
    ``reason_tracks`` tracks of its anchor's layer, tries the candidates
    whose anchor lies strictly nearer to its median than its own anchor
    does. For each, the pins of both groups are lifted and the group alone
    is matched over the free sites of the side, with the layers in order of
    cost. The first candidate with which the group lands strictly nearer to
    its median than before stays lifted. Otherwise both groups go back to
    their sites. The groups of a tier are tried in their order of priority
    in the matching.
  * A group that is still without a site after every layer of its side has
    been tried tries every candidate in the same way, and the first one
    that lets it be placed at all stays lifted. Where no candidate helps,
    the drop stops with ``no legal site``, as ``plan`` does. This helps
    where the group cannot use the free sites that are left, for example
    because its partners in another copy would face taken sites there, and
    a kept group with fewer ties can.

  A lifted kept group is placed in its own tier by the matching, like a new
  group. For example, a new reset ``home_rst_n`` (tier 1) from the slice to
  the core whose nearest free site on the core's S side lies 7.1 tracks from
  its median, where a kept ``home_req[1]`` (tier 4) sits 0.9 tracks from
  it, takes that site, and ``home_req[1]`` moves.

Reasons
  A port that had a pin in the earlier plan and ends on another site gets a
  reason that starts with ``moved:``, in ``pins.csv`` and in the drop
  section of ``report.txt``. It replaces the reason of the pin reasons
  table. ``pins.csv`` gives the earlier site in its ``previous`` column and
  the new one in ``side``, ``layer`` and ``offset``. The reason is the cause
  found when the port left its site, the first of this list that applies:

  .. list-table:: reasons of moved pins
     :header-rows: 1

     * - reason
       - when
     * - ``moved: its fixed site changed``
       - the rules or the top floorplan now fix the pin on another site
     * - ``moved: its site is no longer legal``
       - the earlier site of the group's first kept port is not a legal
         site in the drop
     * - ``moved: its site is held by a fixed pin``
       - a fixed pin lies within ``-spacing - 1`` tracks of that site
     * - ``moved: its site is held by a kept pin``
       - a kept group placed before it lies within ``-spacing - 1`` tracks
         of that site
     * - ``moved: its partners cannot face it``
       - the site is free, but the placement is not valid, for example
         because a new port of the group finds its own site taken, or an
         input faces no output in some copy
     * - ``moved: displaced by MASTER/PORT of tier N``
       - the group named ``MASTER/PORT``, of tier ``N``, displaced this one
     * - ``moved: released for MASTER/PORT``
       - the port does not keep its site because a route that it ended, or
         that passed its channel, was released for the new connection named
         ``MASTER/PORT``: its driver port, or its sink port where a chip
         port drives it
     * - ``moved: its net changed``
       - the port does not keep its site, since none of its connections is
         unchanged

  A kept port that stays on its earlier site more than ``reason_tracks``
  tracks from its new ideal gets the reason ``kept from the earlier plan``,
  unless it is fixed. A kept route with more tiles than the shortest path
  over the tile graph gets the same reason in ``nets.csv``, in place of the
  reasons of a net sent around, because the drop did not choose its path.

Hardening and budgets
  A master is listed in ``reharden.txt`` when its netlist, its pins or its
  channels changed, and the line says what changed, in this order and
  joined by ``", "``: ``netlist changed`` when the netlist file differs from
  the one that the earlier ``netlist`` line describes, then those of
  ``<n> pins moved``, ``<n> pins added``, ``<n> pins removed``, ``<n>
  feedthrough channels added`` and ``<n> feedthrough channels removed``
  whose count is above zero. Pins and channels are compared by their
  ``pin`` and ``channel`` lines, channel ports included, so channels that
  released routes leave or make are counted here.

  A master that is not listed for these reasons keeps every ``budget`` and
  ``port_budget`` line of the earlier change list, so with the same rules
  and abstract all its files are the earlier ones byte for byte, and the
  hardening that they went into still stands. That holds only while its
  fresh budgets, computed by the pass as for a listed master, are no
  stricter than the kept ones. A fresh budget is *stricter* when, compared
  as written (three decimals, in ns):

  * A channel's ``budget`` is smaller than the kept one of the same index,
    or the channel has no kept ``budget``.
  * A port's ``max`` ``port_budget`` (the setup amount) is larger than the
    kept one, or the port has no kept ``max``.
  * A kept ``min`` ``port_budget`` (a hold floor) has no fresh ``min`` for
    the same port and clock, or the fresh value is smaller.

  A master with a stricter fresh budget is listed with the reason
  ``budgets changed`` and gets every budget afresh, like any listed master.
  A looser fresh budget, a larger channel budget for example, leaves the
  master unlisted with its kept lines. The top files are always written
  anew.

A drop that cannot be taken is refused before anything is written (see
`Errors`_): the earlier folder lacks a file or holds a change list of
format 1, which records no routes, the masters or a footprint changed, an
instance was added, removed, moved or turned, or a pin that the earlier plan
fixed is no longer fixed. For example, when a drop adds a port group
between the slice and the core, every connection of the home link stays
unchanged, so their pins and the chain's channels stay where they were, and
only the new ports go through the matching. Both masters are listed with
``netlist changed`` and the count of their new pins, and their pins move
only where a new group of a lower tier number displaces them.

Mirrored seams
~~~~~~~~~~~~~~

In arrangement B the two slices meet E side to E side, ``s0`` placed R0 and
``s1`` R180. A site at offset t on the E side of ``s0`` faces the site at
L - t on the E side of ``s1``, where L is the length of the side. The same
mapping holds for an MX copy west of an MY copy (E to E), an MY copy west
of an MX copy or an R180 copy west of an R0 copy (W to W), and for the
pairs R0 under R180 and MY under MX (N to N) or R180 under R0 and MX under
MY (S to S). An R0 copy west of an MY copy is different, because there a
site faces the same site, and such a side carries no directed net
(``self-facing`` in the errors table).

Take an output ``a`` and an input ``b`` of the slice, joined both ways
across the seam. If ``s0/a`` sits at t, then ``s1/b`` must sit at L - t,
and since the copies share one pin set, the master's ``a`` and ``b`` sit
at t and L - t on the same side. They form one group, and its two pins
meet at the axis L/2. We call a group *mirrored* when two of its members
lie on one master side and move in opposite directions as the group
moves, and every such pair meets at the same point. Its pins are legal
only where they keep ``-spacing`` tracks between them, so the distance
between them, the absolute value of L - 2t, must be at least the spacing
times the pitch.

The matching offers a mirrored group only slots below its axis. Each slot
u then stands for the pair of sites u and L - u, one on each half, so the
partner site of one group can never be the slot of another, and the
rounds by layer cost and track phase run as on any other side. A group
whose ideals lie above the axis (the weighted median of the group's
ideals in its first member's offsets) is matched with those ideals
reflected about the axis. It then puts its first member above the axis
and the partner below. Otherwise, and when the median lies on the axis,
the first member goes below. The first member is the first port by
master, side and name, ``a`` in the example.

For example, take two slices of 8.64 um, M4 tracks every 48 nm from 24 nm,
a spacing of 2 and a corner keep-out of 0.5 um, with every ideal on the
axis at 4.32 um. The two tracks nearest the axis, 4.296 and 4.344 um, are
one track apart and stay empty. One bit each way puts ``a`` at 4.248 um and
``b`` at 4.392 um, three tracks apart. With n bits each way the ``a`` pins
take every second track down from 4.248 um and the ``b`` pins the mirror
sites, so the mean displacement is 72 nm plus 48 nm for each bit after
the first (0.408 um for 8 bits, 1.176 um for 24). Pins that end up more
than ``reason_tracks`` tracks out get the reason ``side full``. The side
holds 40 such pairs on M4, with the lower pins from 0.504 to 4.248 um.
When the 8-bit case is run with the crossings from ``s0`` to ``s1`` moved
to 6.0 um and those back to 2.64 um, every ``a`` pin sits above the axis
near 6.0 um and its ``b`` pin at the mirror site, with a mean displacement
of 0.192 um.

The unit test ``tests/planner/mirror_seam.tcl`` plans 1, 8, 16 and 24 bits
each way on R0 beside R180, MX beside MY and R0 under R180, and checks each
plan and the figures above. For the moved crossings it runs the pass inside
its own process and changes the ideals after they are computed, because
with the prototype skipped every ideal lies on the axis. It also plans 1
and 8 bits on the M6 side below and checks that R0 beside MY is refused.

The phase of the first round is the one with the most free tracks on the
whole side (the first phase on a tie), which need not be the phase of the
nearest legal pair. With M6 on a side of 17.28 um (270 tracks of 64 nm
from 32 nm) the nearest legal pair would lie three tracks apart, at 8.544
and 8.736 um, but the plan puts it five tracks apart, at 8.480 and
8.800 um, which costs every pin of the side one track. A side on which one
tier holds both mirrored groups and other groups can still see a plain
group take the partner site of a mirrored group in a round, and the group
left over then goes on to the next round like any other. No test covers
that case.

Tie outputs
~~~~~~~~~~~

A row of cores that pass their neighbours' responses on to a slice needs
more response inputs on one side of a core seam than the other side has
outputs. Take the west half of arrangement B, ``c0`` R0, ``c1`` MX, ``c2``
R0 and ``s0`` R0, where a core's E side at offset y faces the W side of the
next core at H - y. The core's E side holds three response inputs per bit,
its own and two channel entries, but the W side of the core next to it
holds only two channel exits. The third input faces an empty site in
``c0`` and ``c1``, where the channel carries nothing, and would float.

After routing, the planner looks at every channel input and every copy
that leaves the channel unused. Where the copy's input side abuts another
instance and the facing table ties no port of that instance's master side
to the input, the master across the seam gets a *tie output*:

.. list-table:: a tie output
   :header-rows: 1

   * - item
     - name
   * - output port of the master across the seam
     - ``tie<k>``
   * - cell in that master's netlist
     - ``tie<k>_cell`` of ``tie_cell``, its output pin on ``tie<k>``
   * - top net in a copy where it drives an input
     - ``<instance>_tie<k>``, after the copy of the tie output
   * - change list line
     - ``tie MASTER INDEX SIDE FACED_MASTER FACED_PORT``

A tie output is one bit, with its own cell, and there is one for each
channel input bit and master side that needs it. ``k`` counts from 0 in
each master, in dictionary order of the list ``{MASTER SIDE FACED_MASTER
FACED_PORT}``. A master that has a port of its own named ``tie<k>`` (or a
bus ``tie<k>[...]``) where the plan needs that name is refused with ``tie
output:``. Only channel inputs get tie outputs. A master input that the top
netlist leaves unconnected in some copy still needs a facing output or the
die boundary.

The tie output joins the group of the input it drives, linked to it in
every pair of copies that needs it, so it is placed in the same matching
on the site that faces the input, by the same rules as any other member.
Like every group with an unused channel input, the group is placed after
all other groups (tier 100 in ``pins.csv``). In every copy a tie output
must face the die boundary, an empty site, or an input that carries no net
in that copy, and never an output or an input with a net. ``top.v`` joins
each unused channel input that faces a tie output to it on the net
``<instance>_tie<k>``. A copy in which the tie output faces the die or an
empty site leaves it open (``.tie<k>()``), which is legal for an output.

In the unit test (``tests/planner/ties.tcl``) the row above has two
response bits per core and gives the core ``tie0`` and ``tie1`` on W, which
drive the unused inputs ``feedthrough4_in`` and ``feedthrough6_in``.
``c2/tie0`` drives ``c1/feedthrough4_in`` on ``c2_tie0``, ``c1/tie0``
drives ``c0/feedthrough4_in`` on ``c1_tie0``, and ``c0/tie0`` faces the die
and is open. Each tie output sits at 8.64 um less the offset of the input
it drives.

The cells count with the feedthrough buffers. The table ``Feedthrough
channels`` of ``report.txt`` has a column ``ties``, and its area is the
channel buffers' area plus the tie cells' area, each from the LEF size
(0.04374 um2 for ``TIELOx1_ASAP7_75t_R``). The chip line sums both over
the copies. The section ``Tie outputs`` lists each one as
``<master>/tie<k> SIDE LAYER OFFSET faces <master>/<port>``, and ``Unused
channel inputs and their drivers`` names the copy that drives each input.
``reharden.txt`` adds ``<n> tie outputs added`` to the line of a master
that has them. The budget fragment holds nothing for a tie output, so the
hardening flow may put a buffer in front of the port. In a final master
netlist, ``flow/channel_area.tcl`` finds every output port whose name is
``tie`` and a number, follows its net back through cells with one input to
a cell with none, and counts every cell on the way with the channels. A
port with no single driver, or one driven through a cell with two inputs,
stops it with an error.

``check`` counts, at every seam between two instances, the input pins of
each instance on the seam and the output pins of the other one there. If
the inputs outnumber the outputs, some input faces no output, and ``check``
reports a ``seam`` violation that names both instances and master sides,
for example ``c1 has 6 inputs on its side E facing c2, and c2 has only 4
outputs on its side W there`` for the plan above without its tie outputs.

``flow/prove.sh`` builds each master's reference from its original netlist
with every ``tie`` line of the plan's ``changes.tcl`` added as ``output
tie<k>; assign tie<k> = 1'b0;``, before the proof adds the channels as
wires, and adds each ``chip_port`` of the plan to the reference top as an
input that drives nothing. A plan with neither line leaves the references
as they were. The proof of a master with a tie output fails if its cell
drives anything but 0.

In a drop a tie output whose master, side and driven port are the same as
in the earlier plan keeps its index, and new ones are numbered on from one
above the master's highest earlier index. A kept tie output carries no
connection, so it keeps its earlier site like any idle port when its group
can stay. The section ``Tie outputs`` then ends each line with ``, kept``,
``, new`` or the reason it moved, the drop section counts the tie outputs
kept, added and removed, and ``reharden.txt`` adds ``<n> tie outputs
added`` and ``<n> tie outputs removed``. A drop that adds bits to the
responses, like the event port, gets a new tie output for each new channel
input that is left facing nothing. In the unit test one event bit per core
keeps ``tie0`` and ``tie1`` on their sites and adds ``tie2``.

Run time
~~~~~~~~

The table gives the stage times of ``report.txt`` for three runs with 4
threads on a shared machine. The reduced chip is the one that CI plans, with
its quickly synthesized full-size masters (a core of 17,671 cells and a
slice of 4,231). Arrangement A has not been run yet, so the second column is
a stand-in for it, arrangement A built from the start flow's synthesized
masters (a core of 21,022 cells and a slice of 4,638, with ``NSLICE`` 2). The
real arrangement A has about 112,000 cells as placed. The third column is
arrangement B on its start floorplans, whose input netlists hold 6 x 21,026
core cells and 2 x 5,086 slice cells.

.. list-table:: stage times in seconds
   :header-rows: 1

   * - stage
     - reduced chip, 43,804 cells
     - stand-in for A, 102,640 cells
     - B, 136,328 cells
   * - read
     - 7.0
     - 4.6
     - 8.9
   * - prototype floorplan
     - 5.9
     - 14.0
     - 21.0
   * - prototype placement
     - 42.5
     - 69.7
     - 91.5
   * - prototype timing
     - 9.5
     - 20.2
     - 42.9
   * - route
     - 3.5
     - 29.9
     - 6.8
   * - ideals, assign, edit, write
     - 18.9
     - 33.8
     - 23.5
   * - whole pass (wall clock)
     - 88
     - 174
     - 196
   * - ``check``
     - 8
     - 10
     - 8
   * - ``replay``
     - 6
     - 7
     - 4

The flat placement grows about linearly with the cells, so at full size the
prototype stays under three minutes (155 s on B), against the eight that we
allowed it, and the pass well inside fifteen minutes.

Plan folder files
-----------------

Offsets and coordinates in the CSV files are in microns with three decimals.
Every file is written in a fixed order (masters by name, ports by name,
instances by name) so that equal inputs give equal bytes.

``<master>.pins.def``
  DEF 5.8 with ``DESIGN <master>``, the input's ``UNITS`` and ``DIEAREA``, and
  one ``PINS`` entry per signal port, ``+ FIXED`` at the pin centre on the
  edge with orientation ``N``. The pin rectangle is ``width`` across the
  track and ``depth`` into the die.

``<master>.lef``
  The input abstract with every signal pin's ports replaced by its planned
  rectangle, the new channel pins added, and the supply pins and
  obstructions kept.

``<master>.v``
  The input netlist with the channel ports added to the module and, per
  channel, ``-count`` buffers named ``feedthrough<k>_buffer<j>`` on nets
  ``feedthrough<k>_net<j>``, or an ``assign`` for a bare wire. Channel ports
  are named ``feedthrough<k>_in`` and ``feedthrough<k>_out``, with ``k``
  counted from 0 in the order the channels were made (on from the earlier
  plan's indices in a drop). Each tie output adds an output port
  ``tie<k>`` and its cell ``tie<k>_cell``.

``<master>.place.txt``
  With ``buffer_cell ... -spacing even``, for masters with buffered channels:
  ``feedthrough<k>_buffer<j> X Y`` a line, the buffer's centre in microns
  of master coordinates. ``flow/harden.sh`` passes it to the hook
  ``flow/hooks/plan_place.tcl`` after global placement, which stops on a
  line it cannot read, a name the netlist lacks or an empty file. It moves
  buffers as it reads, but a stop ends the placement step before its
  database is written, so no partly moved placement is kept.

``<master>.budget.sdc``
  With ``transition_budget``, ``set_max_transition`` on the master. For each
  buffered channel, ``set_max_delay`` from its input port to its output
  port, the smallest budget over the copies that use it, with a comment
  line of its own right above it as its written reason. Then
  ``set_dont_touch`` on every net of every channel (for a buffered channel
  ``feedthrough<k>_in``, ``feedthrough<k>_net<j>`` and ``feedthrough<k>_out``,
  for a bare wire its two ports' nets), guarded so that a timer without the
  command skips it. The stock flow's placement removes buffers it did not
  place: in the first whole planned run of arrangement A it removed all 324
  channel buffers of the core. The nets are held rather than the buffers,
  because ``global_connect`` skips a ``dont_touch`` cell: with the buffers
  held, the third run's 324 channel buffers were left with open supply
  pins.

  The transition limit gives the master's own repair room for the slews
  that extraction adds. The stock flow repairs slews on estimated and
  global-route parasitics, and on the frozen baseline of arrangement A the
  extracted slews of the slice copies came out up to 11% above the
  library's 320 ps, on 19 pins of each slice, all on partition-crossing
  paths. The full-size rules set 0.28 ns, 12.5% inside the library's limit,
  for the slice only. Over the whole core the limit cost about 24 ps of
  setup slack at placement: the placer's own repair upsized cells on the
  core's failing multiplier paths to meet it, while the core's crossing
  paths had kept their slews in the baseline.

  With ``interface_budget``, the fragment then defines the procedure
  ``pinplan_port_budgets`` and calls it once with every port budget, each
  list entry ``{DIRECTION BOUND PORT VALUE CLOCK}`` in the SDC time unit and
  with its reason in a comment line above it. For ``max`` the procedure adds
  ``VALUE`` to each maximum delay of the port, for ``min`` it raises each
  minimum input delay on ``CLOCK`` to ``VALUE``. It finds the port's delays
  with ``write_sdc`` and issues them again with the same clock, edge and
  reference pin, so the fragment works with any SDC that sets them. Nothing
  is unset, since OpenSTA can fail after an input delay with a reference
  pin is deleted. A maximum goes in with ``-add_delay``, which keeps the
  larger of the two. A minimum goes in without it, which replaces the
  minimum of its clock edge but would drop the delays of every other edge,
  so a port with delays on more than one clock edge keeps its own delays,
  and the fragment prints a line saying so. (On such a port the SDC's own
  delays, read again after the clock tree, are added rather than replaced
  under the signoff SDC helper, so a maximum budget would be applied
  twice.) A line that ``write_sdc`` writes
  without ``-min`` or ``-max`` holds both. The SDC sets its own figures
  again each time it is read, so a second reading gives the same result.
  ``pinplan::output::budget_sdc PLAN MASTER ?UNIT? ?TRANSITION? ?BUFFERS?
  ?JUDGE?`` writes it, with the merged port budgets in the plan's
  ``port_budgets`` list (entries as for ``pinplan::budget::merge``, values
  in ns). With ``JUDGE`` 1 it leaves the ``max`` entries out.

``<master>.judge.sdc``
  The same fragment without the setup budgets, for judging the master
  against its own constraints.

``top.v``
  The top module with its original chip ports, every through net split at
  its channels, and nets written one bit each. The driver's piece keeps the
  net's name and the piece that leaves the channel of ``<instance>`` is
  named ``<net>_<instance>``. On a net to a chip port the last piece keeps
  the name, and the piece that enters the channel of ``<instance>`` is named
  ``<net>_<instance>``. A bit of an instance port that no net reaches is
  tied to its own wire ``<instance>_<bit>_open``, unless no bit of the port
  is reached, in which case the port is written unconnected (``.port()``);
  the wires of such a port are still declared. Parameter overrides on
  master instances are dropped, since the master netlists are already
  built with them, and the planner refuses copies of one master whose
  overrides differ.

``top.def``
  The input floorplan with every chip port placed: one ``PORT`` per
  partition pin that it reaches, on the pin's layer and rectangle, ``FIXED``.

``top.sdc``
  ``set_case_analysis 0`` on every new chip port.

``changes.tcl``
  The change list, see below.

``drop.tcl``
  Written by ``drop`` only: the change list of the drop as its difference
  from the earlier one, see below.

``reharden.txt``
  One line per master, ``<master> <reason>``, sorted by master. A plan lists
  every master. A drop lists only the masters that changed (see `Netlist
  drops`_), so the file can be empty.

``report.txt``
  Counts, worst and average displacement per master and tier, through nets,
  channel use per instance, buffer and tie cell area against each master's
  and the chip's cell area, unused channel inputs and how they are driven,
  tie outputs, and run time per stage. A drop adds the section ``Netlist drop``, with the numbers of
  connections kept, routed afresh (and of those, released), and removed, of
  pins on their earlier site, moved, added and removed, of channels
  kept, added and removed, and of tie outputs kept, added and removed, and then one line per moved pin, ``<master>/<port>
  <earlier site> -> <site> <reason>`` with single spaces, each site written
  ``SIDE LAYER OFFSET`` in microns.

.. list-table:: pins.csv, one row per instance port
   :header-rows: 1

   * - column
     - meaning
   * - ``instance``, ``master``, ``port``
     - the pin
   * - ``direction``
     - ``input`` or ``output``
   * - ``net``
     - top-level net in this instance, empty if none
   * - ``kind``
     - ``abutment``, ``through``, ``chip``, ``clock``, ``reset``,
       ``dont_touch``, ``unused``, or ``tie`` for a tie output, whose
       ``net`` is the net it drives in that copy
   * - ``tier``
     - the group's tier
   * - ``side``, ``layer``, ``offset``
     - master side, layer, and offset in microns
   * - ``ideal``
     - ideal offset in this instance in master coordinates, empty if none
   * - ``displacement``, ``tracks``
     - ``|offset - ideal|`` in microns and in tracks of the layer
   * - ``reason``
     - as in the pin reasons table, or empty
   * - ``previous``
     - in a drop, the port's site in the earlier plan, ``SIDE LAYER
       OFFSET`` with the offset in microns, or empty for a new port. Always
       empty in a plan.

.. list-table:: nets.csv, one row per net between instances or to a chip port
   :header-rows: 1

   * - column
     - meaning
   * - ``net``, ``kind``
     - net and kind
   * - ``driver``, ``sink``
     - ``instance/port`` or ``die/port``
   * - ``tiles``
     - the hops, joined by spaces
   * - ``channels``
     - ``instance:channel`` of each intermediate tile, joined by spaces
   * - ``length``
     - path length in microns
   * - ``reason``
     - why it was sent around, or empty. In a drop a kept route that goes
       around has ``kept from the earlier plan``.

Change list
~~~~~~~~~~~

``changes.tcl`` holds one command per line, in the order of the table below,
and ``replay`` writes every plan file except ``report.txt``, ``pins.csv``,
``nets.csv`` and ``drop.tcl`` from it and the inputs, byte for byte equal to
the plan that wrote it. The ``netlist``, ``fixed`` and ``route`` lines
change no file. They record what a later drop needs to know.

.. list-table:: change commands
   :header-rows: 1

   * - command
     - meaning
   * - ``pinplan_changes 2``
     - format version, first line. ``replay`` also takes format 1, which
       has no ``netlist``, ``fixed`` or ``route`` lines, and ``drop``
       refuses it.
   * - ``netlist MASTER LENGTH CRC``
     - the master's input netlist file, by its length in bytes and its
       CRC-32 in decimal (as Tcl's ``zlib crc32`` gives it)
   * - ``channel MASTER INDEX IN_SIDE OUT_SIDE BUFFERED``
     - adds ``feedthrough<INDEX>_in`` and ``_out`` (``BUFFERED`` 0 for a bare
       wire)
   * - ``tie MASTER INDEX SIDE FACED_MASTER FACED_PORT``
     - adds the tie output ``tie<INDEX>`` and its cell on side ``SIDE``, made
       for the input ``FACED_PORT`` of ``FACED_MASTER``. Format 2 only.
   * - ``pin MASTER PORT SIDE LAYER OFFSET``
     - places a pin, offset in DBU
   * - ``fixed MASTER PORT``
     - the port's pin is fixed by the rules or the top floorplan
   * - ``route DRIVER SINK CHANNELS``
     - one connection, with ``DRIVER`` and ``SINK`` as in ``nets.csv``, and
       ``CHANNELS`` the list ``{INSTANCE INDEX ...}`` of the channels that
       it passes, in path order
   * - ``connect INSTANCE PORT NET``
     - connects an instance port to a top net, creating the net
   * - ``chip_port NAME DIRECTION NET``
     - adds a chip port on a net
   * - ``budget MASTER INDEX DELAY``
     - channel budget in ns
   * - ``port_budget MASTER PORT DIRECTION BOUND VALUE CLOCK REASON``
     - interface budget in ns: ``max`` adds ``VALUE`` to the port's maximum
       delays, ``min`` raises its minimum input delays on ``CLOCK`` (``*``
       for ``max``) to ``VALUE``
   * - ``reharden MASTER REASON``
     - a line of ``reharden.txt``

Within one command the lines are sorted: ``netlist`` and ``reharden`` by
master, ``channel``, ``tie`` and ``budget`` by master and then index, ``pin`` and
``fixed`` by master and then port, ``route`` by driver and then sink,
``connect`` by instance and then port, ``chip_port`` by name, and
``port_budget`` by master, port and bound. Masters, instances and bounds
sort as plain strings, indices as integers, and ports, drivers, sinks and
chip port names in dictionary order (``bus[9]`` before ``bus[10]``).
``replay`` puts what it reads in this order before it writes anything, so a
list whose lines were shuffled gives the same files.

The files that ``replay`` writes hold the master netlists that the rules
name, so they only make sense with the netlists that the list was planned
on. Before it writes anything, ``replay`` checks that the ``netlist`` lines
name the same masters as the rules, and that each netlist file that the
rules name has the length and CRC-32 of its line. Otherwise it refuses with
``masters differ`` or ``netlist differs``, naming the master. A list of
format 1 has no ``netlist`` lines and is not checked this way. Every ``pin``
line must also name a port of its master's netlist, the input or output
of a ``channel`` line of that master, or the port of a ``tie`` line of that
master, or ``replay`` refuses with ``not a port``.

Drop change list
~~~~~~~~~~~~~~~~

``drop.tcl`` holds the change list of a drop as its difference from the
change list of the earlier plan. Both lists are compared line by line as
text, without their first lines.

.. list-table:: drop change commands
   :header-rows: 1

   * - command
     - meaning
   * - ``pinplan_drop 1``
     - format version, first line
   * - ``base LENGTH CRC``
     - the earlier ``changes.tcl``, by its length in bytes and its CRC-32
   * - ``remove COMMAND ARGUMENTS``
     - a line of the earlier change list that the drop's lacks
   * - ``add COMMAND ARGUMENTS``
     - a line of the drop's change list that the earlier one lacks

The ``remove`` lines come first, in the order of the earlier list, then
the ``add`` lines in the order of the drop's list. A moved pin, for
example, gives a ``remove`` of its earlier ``pin`` line and an ``add`` of
its new one. ``replay RULES DROP OUTDIR -previous PLANDIR`` checks ``base``
against ``PLANDIR/changes.tcl``, deletes each removed line from that list,
adds the added lines, sorts the result as above, checks its ``netlist`` and
``pin`` lines against the rules as above and writes the plan files from it.
With the rules of the drop, these equal the drop's own files byte for byte,
``changes.tcl`` and ``reharden.txt`` included. With the rules of the
earlier plan, a drop that changed a netlist is refused with ``netlist
differs``.

Check
-----

``check`` reads the inputs that the rules name for geometry and rules, and
from ``PLANDIR`` the pin DEFs, master abstracts, master netlists (for port
directions), ``top.v`` and ``top.def``. It prints one line per violation, ``violation:
<kind>: <detail>``, then ``check: <n> violations``, and exits with 3 if
``n`` is above 0 or if a file or section it needs is missing.

.. list-table:: violation kinds
   :header-rows: 1

   * - kind
     - found when
   * - ``missing``
     - a signal port of a master has no pin, or a pin names no port
   * - ``layer``
     - a pin is on a layer that the rules do not give its side
   * - ``edge``
     - a pin centre is not on its side's edge
   * - ``off_track``
     - a pin is off its layer's track in some instance's orientation
   * - ``spacing``
     - two pins of one master side and layer are fewer than ``-spacing``
       tracks apart, or share a site
   * - ``keepout``
     - a pin is in a corner keep-out, an SRAM, strap or via pad keep-out or
       an edge blockage
   * - ``pin_size``
     - a pin's rectangle in ``<master>.pins.def`` is not its layer's
       ``-width`` across the track by ``-depth`` into the die at the edge, or
       the pin in ``<master>.lef`` is not that one rectangle
   * - ``misaligned``
     - two facing pins of abutting instances carry different nets, or a pin
       with a top net faces no pin of that net
   * - ``undriven``
     - an input pin faces neither an output of its net nor, on the die
       boundary, a chip port
   * - ``facing_outputs``
     - two output pins face each other
   * - ``seam``
     - on a seam between two instances, one has more input pins than the
       other has output pins
   * - ``chip_port``
     - a chip port in ``top.def`` is not on the partition pin of its net
   * - ``dont_touch``
     - a cell lies on a ``dont_touch`` channel

Errors
------

The planner refuses bad or unsupported input with exit code 1 and a message
that contains the text of the second column.

.. list-table:: input errors
   :header-rows: 1

   * - case
     - message contains
   * - a file named in the rules is missing
     - ``cannot read``
   * - a rules command is unknown or malformed
     - ``rules:``
   * - an instance is rotated (``E``, ``W``, ``FE``, ``FW``)
     - ``not supported``
   * - two instances overlap
     - ``overlap``
   * - an instance side faces neither an instance nor the die boundary
     - ``gap``
   * - an instance reaches outside the die
     - ``outside die``
   * - a net has two or more drivers
     - ``drivers``
   * - a master port is inout
     - ``inout``
   * - an instance port is not a port of its master, or a master port is
       missing from the abstract or the netlist
     - ``missing port``
   * - a net is tied to a constant, a master's output drives two instances,
       an instance and a chip port or two ports of one instance, a top
       ``assign``, or copies of one master with different parameters
     - ``unsupported``
   * - an input of an instance is not driven
     - ``undriven``
   * - a net can only cross a side that faces itself
     - ``self-facing``
   * - no route agrees with the sides of a net's ports
     - ``no route``
   * - a pin layer's tracks do not map onto themselves in an orientation in
       use, or the instances' grids do not line up
     - ``track grid``
   * - copies of a fixed pin map to different master sites
     - ``copies disagree``
   * - a fixed pin is not on a legal site
     - ``illegal site``
   * - a via of a master's supply wiring is defined neither in the
       floorplan DEF's ``VIAS`` section nor in the technology LEF
     - ``undefined via``
   * - a group of ports finds no legal site class
     - ``no legal site``
   * - a plan needs a tie output and ``tie_cell`` names a cell that is in
       none of the LEFs, or one with an input or without exactly one output
     - ``rules: tie cell``
   * - a master has a port of its own with the name of a tie output that
       the plan needs
     - ``tie output:``
   * - the prototype cannot read, place or time the design
     - ``prototype:``
   * - ``OUTDIR`` exists
     - ``exists``
   * - ``drop`` or ``replay -previous`` cannot read a file of the earlier
       plan folder
     - ``cannot read``
   * - the earlier change list is of format 1
     - ``format 1``
   * - the earlier change list contradicts itself, for example a ``route``
       line names a channel or a pin that the list does not hold
     - ``earlier change list``
   * - the rules name a master that the earlier plan lacks, or lack one,
       or the change list that ``replay`` writes from has ``netlist`` or
       ``pin`` lines of other masters than the rules name
     - ``masters differ``
   * - a netlist file that the rules name has another length or CRC-32
       than the ``netlist`` line of the change list that ``replay`` writes
       from
     - ``netlist differs``
   * - a ``pin`` line of the change list that ``replay`` writes from names
       neither a port of its master nor a channel port of a ``channel``
       line
     - ``not a port``
   * - a master's footprint differs from its earlier ``<master>.pins.def``
     - ``footprint``
   * - an instance was added, removed, moved or turned, or given another
       master, against the earlier ``top.def``
     - ``floorplan changed``
   * - a pin that the earlier plan fixed is not fixed in the drop
     - ``removed fixed pin``
   * - a drop change list was made against another plan, or removes a line
       that the earlier change list does not hold
     - ``does not apply``
   * - ``replay`` gets a drop change list without ``-previous``, or a full
       change list with it
     - ``drop change list``
