=====================================
sawfish-pa test chip and pin planner
=====================================

The test chip is a small multicore built from two partition masters, ``core``
and ``l2slice``, placed as abutted tiles with no top-level channels. Each core
has its own instruction and data caches and a miss port to one home slice.
The slices together form a shared, address-interleaved L2 cache. A slice that
does not own an address forwards the request along a bidirectional chain of
slices to the owner, and each slice has its own memory port at the die edge.
The chip exists to exercise the pin planner described in the last chapter, so
it is written to be compact, parameterized and realistic at its boundaries
rather than fast.

All RTL is SystemVerilog. Addresses are 32-bit byte addresses and a cache line
is 16 bytes in every cache.

Masters
=======

core
----

The core is an in-order RV32IM pipeline with five stages (fetch, decode,
execute, memory, writeback). Multiplication takes two cycles in the execute
and memory stages, and division is iterative. The instruction cache and the
data cache are direct mapped with 64 lines each. Each cache holds its data in
a ``fakeram7_256x32`` (one word a row) and its tags in a ``fakeram7_64x25``.
The data cache is write-through with no write allocation, and a store that
hits invalidates its line. Addresses with bit 31 set are uncached for loads
and stores, which is how cores share writable data, since the L1 caches are
not kept coherent. Instructions are always fetched through the instruction
cache. ``ecall`` and ``ebreak`` halt the core.

The miss port sends one request at a time to the home slice: a line read
(two beats of 64 bits back) or a word write (one acknowledge beat back).
Instruction misses take priority over data misses.

.. list-table:: core ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``uncore_clk``
     - in
     - 1
     -
     - uncore clock, for the configuration stage
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``uncore_rst_n``
     - in
     - 1
     - async
     - uncore domain reset, active low
   * - ``core_halted``
     - out
     - 1
     - core_clk
     - the core has executed ``ecall`` or ``ebreak``
   * - ``home_req_valid``
     - out
     - 1
     - core_clk
     - miss request valid
   * - ``home_req_write``
     - out
     - 1
     - core_clk
     - word write (1) or line read (0)
   * - ``home_req_addr``
     - out
     - 30
     - core_clk
     - word address, byte address bits 31 to 2
   * - ``home_req_wdata``
     - out
     - 32
     - core_clk
     - write data
   * - ``home_req_wmask``
     - out
     - 4
     - core_clk
     - byte enables of a write
   * - ``home_core_alive``
     - out
     - 1
     - core_clk
     - the core is out of reset
   * - ``home_req_ready``
     - in
     - 1
     - uncore_clk
     - the slice accepts a request at the end of this uncore cycle
   * - ``home_resp_valid``
     - in
     - 1
     - uncore_clk
     - response beat valid
   * - ``home_resp_last``
     - in
     - 1
     - uncore_clk
     - last beat of a response
   * - ``home_resp_data``
     - in
     - 64
     - uncore_clk
     - read data; the lower-addressed half of the line comes first
   * - ``home_phase``
     - in
     - 1
     - uncore_clk
     - toggles every uncore cycle while the slice runs
   * - ``home_slice_alive``
     - in
     - 1
     - uncore_clk
     - the slice is out of reset and loaded
   * - ``cfg_in_shift``, ``cfg_in_data``, ``cfg_in_commit``
     - in
     - 1 each
     - uncore_clk
     - configuration chain from the previous partition
   * - ``cfg_out_shift``, ``cfg_out_data``, ``cfg_out_commit``
     - out
     - 1 each
     - uncore_clk
     - configuration chain to the next partition

l2slice
-------

A slice is a four-way set-associative cache of 4 KB for the lines it owns. Each
way has a data bank (``fakeram7_128x64``, two rows a line, 64 sets) and a tag
bank (``fakeram7_64x21``), eight SRAMs in all. The owner of a line is selected
by the line address bits just above the offset, ``addr[4 + log2(NSLICE) - 1 :
4]``, compared with the slice identity that the configuration chain loads. The
slice is write-through: a write updates a hitting line and always goes on to
memory, and its acknowledge is sent once the memory port has accepted it. A
read miss allocates a way in round-robin order and refills from memory.

The parameter ``NHOME`` sets the number of home ports (one in arrangement A,
three in arrangement B). Home ports are served round-robin. Port ``k`` has the
ports of the table below with ``home`` replaced by ``home<k>`` when ``NHOME``
is above one. Each response goes back on the port that issued the request.

.. list-table:: l2slice ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``uncore_clk``
     - in
     - 1
     -
     - uncore clock
   * - ``uncore_rst_n``
     - in
     - 1
     - async
     - uncore domain reset, active low
   * - ``home_req_*``, ``home_core_alive``
     - in
     - as core
     - core_clk
     - home link from the core
   * - ``home_req_ready``, ``home_resp_*``, ``home_phase``, ``home_slice_alive``
     - out
     - as core
     - uncore_clk
     - home link to the core
   * - ``east_out_valid``, ``east_out_flit``
     - out
     - 1, ``FLIT_W``
     - uncore_clk
     - chain flit to the next slice
   * - ``east_out_ready``
     - in
     - 1
     - uncore_clk
     - the next slice can take a flit
   * - ``east_in_valid``, ``east_in_flit``
     - in
     - 1, ``FLIT_W``
     - uncore_clk
     - chain flit from the next slice
   * - ``east_in_ready``
     - out
     - 1
     - uncore_clk
     - this slice can take a flit
   * - ``west_*``
     - as east
     - as east
     - uncore_clk
     - the same towards the previous slice
   * - ``mem_req_valid``
     - out
     - 1
     - uncore_clk
     - memory request valid
   * - ``mem_req_ready``
     - in
     - 1
     - uncore_clk
     - memory accepts the request in this cycle
   * - ``mem_req_write``
     - out
     - 1
     - uncore_clk
     - word write (1) or line read (0)
   * - ``mem_req_addr``
     - out
     - 30
     - uncore_clk
     - word address
   * - ``mem_req_wdata``, ``mem_req_wmask``
     - out
     - 32, 4
     - uncore_clk
     - write data and byte enables
   * - ``mem_resp_valid``, ``mem_resp_last``, ``mem_resp_data``
     - in
     - 1, 1, 64
     - uncore_clk
     - read data beats, in the order of the home link
   * - ``cfg_in_*``, ``cfg_out_*``
     - as core
     - 1 each
     - uncore_clk
     - configuration chain

``FLIT_W`` is 79 bits and is defined once in ``chip_pkg``, with the field
layout of a flit.

Links
=====

Home link
---------

The home link joins a core (``core_clk``) to its home slice (``uncore_clk``).
The two clocks come from one source, and the uncore clock is the core clock
divided by two with rising edges aligned, so the link is synchronous and every
path across it is timed at one core period without exceptions.

Every slice output changes only at an uncore edge. The core learns the uncore
phase from ``home_phase``: at a core edge where ``home_phase`` differs from the
value the core sampled at the previous edge, that edge lies in the middle of an
uncore cycle. We call it a mid edge. The core changes its request outputs only
at mid edges, and it reads ``home_req_ready`` and the response only at mid
edges. ``home_slice_alive`` is read at every core edge, because ``home_phase``
stops while the slice is in reset.

A request is transferred at an uncore edge when ``home_req_valid`` and
``home_req_ready`` were both high in the uncore cycle that this edge ends. The
core sees ``ready`` at the mid edge before, so both sides agree on the
transfer. A response has no back pressure. A read gets two beats, the second
with ``home_resp_last``. A write gets one beat with ``home_resp_last`` and no
data.

Chain
-----

The slices form a bidirectional chain. A slice's ``east`` ports join the
``west`` ports of the next slice in chain order. Chain position is also the
slice identity. A flit moves one link per uncore cycle under valid and ready,
both registered at their source, and each receiver has a two-entry skid
buffer. The end slices' outer chain ports go to chip ports, which are held
idle. Chain links join slices that never abut, so in every arrangement they
are carried through other partitions by feedthroughs.

Memory port
-----------

Each slice has one memory port at the die edge. A request is transferred in a
cycle in which ``mem_req_valid`` and ``mem_req_ready`` are both high. Writes
get no response. A read gets exactly two beats in order, with any latency.

Configuration chain
-------------------

One serial chain on ``uncore_clk`` passes through every partition. While
``shift`` is high, each stage shifts ``data`` into its own shift register and
passes its last bit on. After the whole chain is loaded the loader raises
``commit`` for one cycle. ``shift`` and ``commit`` are registered at each stage,
so the commit pulse reaches the partitions one after another while the data
stand still. At the commit a partition copies its shift register into its
configuration registers and sets its ``loaded`` flag. Uncore reset clears the
shift register, the configuration registers and ``loaded``.

.. list-table:: configuration fields, first shifted in goes deepest
   :header-rows: 1

   * - master
     - bits
     - fields, most significant first
   * - core
     - 40
     - ``boot_addr[31:0]``, ``hart_id[7:0]``
   * - l2slice
     - 8
     - ``slice_id[7:0]``

Resets
======

Each partition has its own reset ports. A reset port is asynchronous, and each
partition synchronizes both its assertion and its release with a two-stage
synchronizer in the port's clock domain. Every other register of the domain
takes the synchronized reset synchronously, so each register that drives
another domain changes only at its clock edge and is timed as ordinary data.
The clocks must run while a reset is asserted. The uncore reset ports of all
partitions are asserted and released together, as one domain. Core reset
ports may be asserted one core at a time.

No port accepts a transfer while the logic behind it is in reset, and a
partition whose ``loaded`` flag is clear behaves as if it were in reset at its
ports: a slice holds ``home_req_ready`` low and ``home_slice_alive`` low, and a
core starts no fetch and no miss.

A core reset alone
  The core holds ``home_core_alive`` low for at least two core cycles. The
  home slice counts the requests of that port that it has accepted and not yet
  answered. While the core is in reset, and after it until that count is
  zero, the slice drops every response for that port and holds
  ``home_req_ready`` low. A response to a request issued before the reset
  therefore never reaches the core, however many resets follow.

An uncore reset alone
  Every slice and every core's configuration stage is reset, so every
  request in flight in the uncore is lost. Each core that holds a miss sees
  ``home_slice_alive`` fall and ends the miss with an abort, after which it
  waits for the slice to come back and issues the miss again. The cores keep
  their state, and start no fetch or miss until their ``loaded`` flag is set
  again by a new configuration load.

Arrangements
============

An arrangement lists the tiles of a grid with their master and orientation,
each core's home slice, the chain order and the configuration order. The top
generator writes the top netlist and the top floorplan from it.

Arrangement A has two rows of four tiles. The north row is placed R0 and the
south row MX, so every master's N side lies on the die boundary.

.. code-block:: text

   north (R0):   c0  s0  c1  s1
   south (MX):   s2  c2  s3  c3

.. list-table:: arrangement A connections
   :header-rows: 1

   * - link
     - order
   * - home slices
     - c0 to s2, c1 to s3, c2 to s0, c3 to s1
   * - chain, west to east
     - s2, s0, s3, s1 (slice identities 0 to 3)
   * - configuration chain
     - s2, c0, s0, c2, s3, c1, s1, c3

The reduced arrangement used in CI has two rows of two tiles, with the same
masters and ``NSLICE`` of 2.

.. code-block:: text

   north (R0):   c0  s0
   south (MX):   s1  c1

Its home slices are c0 to s1 and c1 to s0, its chain is s1, s0 and its
configuration chain is s1, c0, s0, c1.

.. include:: physical.rst

Pin planner
===========

Plan folder
-----------

The planner and the baseline script both write a plan folder, and the
hardening and top flows read only that folder, so a planned and a baseline
chip go through the same flow.

.. list-table:: plan folder
   :header-rows: 1

   * - file
     - contents
   * - ``<master>.pins.def``
     - DEF with the master's die area and every pin FIXED, on its layer and site
   * - ``<master>.lef``
     - updated LEF abstract of the master
   * - ``<master>.v``
     - edited gate netlist of the master, with feedthrough ports and buffers
   * - ``<master>.budget.sdc``
     - budgets of the master's new ports, sourced after the master's own SDC
   * - ``top.v``
     - top netlist, rewired through the feedthroughs
   * - ``top.def``
     - top floorplan with every chip port on its partition pin
   * - ``top.sdc``
     - top SDC fragment for new chip ports
   * - ``changes.tcl``
     - replayable change list
   * - ``reharden.txt``
     - one line per master that changed, with the reason
   * - ``report.txt``, ``pins.csv``, ``nets.csv``
     - displacements and reasons of pins, routes and reasons of through nets,
       channel use, buffer area and run time per stage

.. include:: planner.rst

.. include:: acceptance.rst
