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
cache. ``fence`` and ``fence.i`` do nothing, and the instruction cache does
not see stores, so self-modifying code is not supported. Every store waits
for its acknowledge.

After a core reset the core spends 64 cycles invalidating both tag arrays and
then fetches from ``boot_addr`` once its ``loaded`` flag is set
(``boot_addr[1:0]`` is ignored). While ``loaded`` is clear, fetch is frozen,
no miss is issued and ``csrr mhartid``, the only CSR, stalls. The core takes
the configuration stage's flag, which runs on the uncore clock, through one
core-clock register and gates the register with the flag itself, so
``loaded`` rises one core cycle after the commit and falls at the uncore
edge that clears ``boot_addr`` and ``hart_id``. The core halts
and raises ``core_halted`` until the next core reset when the halting
instruction leaves the memory stage. These halt it:

* ``ecall`` and ``ebreak``;
* an illegal instruction, which includes any CSR access other than reading
  ``mhartid``;
* a misaligned load or store;
* a taken jump or branch to a target with bit 1 set.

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
memory, and its acknowledge is sent once the memory port has accepted it.
The slice has a single round-robin pointer for all sets, which names way 0
after an uncore reset. A read miss allocates the way that the pointer names
and refills it from memory, and every allocation, in any set, advances the
pointer. A set can therefore lose a line while it still has an empty way.

The parameter ``NHOME`` sets the number of home ports (one in arrangement A,
three in arrangement B). Home ports are served round-robin. Port ``k`` has the
ports of the table below with ``home`` replaced by ``home<k>`` when ``NHOME``
is above one. Each response goes back on the port that issued the request.
Port names cannot follow a parameter, so the names come from the define
``L2SLICE_NHOME`` (default 1), and elaboration stops when ``NHOME`` differs
from it.

The L2 has a single engine that serves one request at a time. A read miss
fetches the line, fills a way and answers from it. A write hit updates the
64-bit row by read, merge and write, and every write also goes to memory.

The engine takes at most one request, at the end of a cycle in which it is
idle, and the home ports' ``home_req_ready`` decides between a home request
and a chain request. Ready for cycle n+1 is decided in cycle n. If a home port
holds ready and shows valid in an idle cycle, its request is taken, and
otherwise the engine takes a chain request that is at the head of a receive
buffer in that cycle. Every home port's ready is withheld while the chain has
the turn. The chain has the turn in cycle n when a chain request waits at a
head in cycle n and the last request taken up to the end of cycle n came from
a home port. Taking a chain request gives the turn back to the home ports, as
does an uncore reset. So when both sides keep requests waiting the engine
alternates between them, home first after an uncore reset. The home ports
share one turn. Counting on from the port served last, ready goes to the
first port that shows valid in cycle n, or failing that to the first port at
all, among the ports whose core is out of reset and that have no request
outstanding. Between the two chain sides the engine takes west first after an
uncore reset, and after each chain request it prefers the other side.

Because ready is decided a cycle ahead, a port that already holds ready is
served even when a chain request reaches its head in the same cycle and the
chain has the turn. That chain request is taken next. A home request for
another slice's line takes the home turn but leaves the engine idle. No home
port gets ready until its flit has entered the chain, so a waiting chain
request is taken in the next cycle, and while the flit waits for a chain
credit only chain requests are served. Back pressure at the memory port or
on a chain output keeps the engine busy and leaves the turn as it was. When
no port can take ready, because its core is in reset or it has a request
outstanding, a waiting chain request is taken even if the home ports have
the turn. Answers that arrive on the chain go straight to their home port and
do not use the engine.

At the ports, a request that the engine takes at the end of cycle n raises
``mem_req_valid`` in cycle n+2 if it is a write or a read miss. A write
leaves the engine idle again in the cycle in which its acknowledge appears,
on ``home_resp_valid`` or as the acknowledge flit on the chain. The slice
testbench checks the rule cycle by cycle in these cases:

.. list-table:: order of service when home and chain requests meet
   :header-rows: 1

   * - case
     - served
   * - a home and a chain request wait for the end of the tag sweep
     - home, then chain
   * - a chain request arrives while a home request is held up by the memory
       port, and the port asks again once answered
     - home, chain, home
   * - a home request and a second chain request arrive while a chain request
       is held up by the memory port and then by the chain output
     - chain, home, chain
   * - after a home request, a port that holds ready shows valid in the cycle
       in which a chain request reaches its head
     - home, home, chain
   * - three home and three chain requests wait together
     - home and chain alternately, home first
   * - a home request for another slice meets a chain request
     - home request sent on, chain request taken in the next cycle
   * - two home ports and two chain requests wait together (``NHOME`` above
       one)
     - home, chain, home, chain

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

A line read carries the address of the line's first word and a zero byte
mask. In each beat ``data[31:0]`` is the lower-addressed word. The core takes
a response with any latency and with idle cycles between its beats. For a
read that hits in the home slice and is transferred at the end of uncore
cycle n, the beats are valid in cycles n+2 and n+3. Only one home port of a
slice holds ``home_req_ready`` high at a time, and only while the slice's
engine is idle and that port has no request outstanding.

The core keeps ``home_core_alive`` low for at least two core cycles after its
reset is released. After an abort it may hold ``home_req_valid`` until the
next mid edge, which is safe because the slice holds ``ready`` low while it is
not alive. A request that has not been accepted is withdrawn at a mid edge
when the core's ``loaded`` flag falls.

Chain
-----

The slices form a bidirectional chain. A slice's ``east`` ports join the
``west`` ports of the next slice in chain order. Chain position is also the
slice identity. A flit moves one link per uncore cycle under valid and ready,
both registered at their source, and each receiver has a two-entry skid
buffer. In arrangement A no two slices abut, so every chain link is carried
through a core by feedthroughs, and the end slices' outer chain ports go to
chip ports, which are held idle. Arrangement B places its two slices side by
side and joins their outer ports to each other, as described below.

.. list-table:: chain flit, most significant field first
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 78:77
     - ``kind``
     - 00 read, 01 write, 10 read data, 11 write acknowledge
   * - 76:75
     - ``dst``
     - destination slice (chain position)
   * - 74:73
     - ``src``
     - requesting slice
   * - 72:71
     - ``port``
     - home port of the requesting slice
   * - 70
     - ``last``
     - last flit of a response
   * - 69:68
     - reserved
     - sent as zero
   * - 67:64
     - ``mask``
     - byte enables of a write
   * - 63:0
     - ``payload``
     - a request carries ``{2'b00, word address, write data}``, a read
       response one half of the line, lower half first

A slice forwards a request east when its owner is above the slice's own
identity and west otherwise. Each slice keeps at most ``4 / NSLICE`` of its
own chain transactions in flight. With that limit the chain cannot deadlock:
a response always leaves a receive buffer, either to a home port, which has
no back pressure, or onwards, and a cycle of blocked engines would need more
flits in the links than the transactions in flight can place there.

Within a slice the word address is split, from bit 0 up, into the word in a
64-bit row (1 bit), the row of the line (1 bit), the owner
(``log2(NSLICE)`` bits), the set (6 bits) and the tag. An empty way holds an
all-ones tag, and the tag banks are swept empty in the 64 cycles after an
uncore reset, during which the slice takes no request. With two slices the
tag fills all 21 bits, so the top 2 KB of the address space is never cached in
the L2.

Chain in arrangement B
~~~~~~~~~~~~~~~~~~~~~~

In B the chain is s0, s1, and the two slices abut. s1 is placed R180, so the
E side of s0 faces the E side of s1, and a site at height y on one meets the
site at H - y on the other. The slice keeps all its chain ports on its E
side, each west port at the mirror offset of its east partner. s0's east
ports then face s1's west ports, and the link between them is a plain
abutment with no feedthrough.

The two outer groups, s0's west ports and s1's east ports, face each other as
well. They do not go to chip ports. The top joins them as a second link,
which we call the idle link, and names each net after the pin that drives it:

.. list-table:: idle link of arrangement B
   :header-rows: 1

   * - net
     - driver
     - load
   * - ``s0_west_out_valid``, ``s0_west_out_flit``
     - s0 ``west_out_valid``, ``west_out_flit``
     - s1 ``east_in_valid``, ``east_in_flit``
   * - ``s1_east_in_ready``
     - s1 ``east_in_ready``
     - s0 ``west_out_ready``
   * - ``s1_east_out_valid``, ``s1_east_out_flit``
     - s1 ``east_out_valid``, ``east_out_flit``
     - s0 ``west_in_valid``, ``west_in_flit``
   * - ``s0_west_in_ready``
     - s0 ``west_in_ready``
     - s1 ``east_out_ready``

The idle link never carries a flit, which follows from the way a slice
chooses the side for each flit it sends:

* a request for another slice's line goes east when its owner is above the
  slice's identity, and west otherwise;
* a read response or write acknowledge goes east when the requesting slice
  (``src`` of the request) is above the slice's identity, and west otherwise;
* a flit whose ``dst`` is not the slice's identity is passed on out of the
  far side, in the direction it was travelling.

With two slices the identities are 0 (s0) and 1 (s1), and every ``dst`` is 0
or 1. Each flit that s0 sends is for s1, whose identity is above its own, so
it goes east. Each flit that s1 sends is for s0 and goes west. Every flit that
arrives at a slice is addressed to it, so nothing is passed on. s0 therefore
never raises ``west_out_valid`` and s1 never raises ``east_out_valid``. The
same argument holds for the end slices of any chain, because they hold the
lowest and the highest identity.

For example, when c0 reads a line that s1 owns, s0 takes the request on
``home0`` and sends it east over the abutting link. s1 reads the line and
sends both data flits west to s0, which hands them to ``home0``. The idle link
stays quiet throughout.

The receivers on the idle link follow the rules of every chain receiver.
``in_ready`` is low while the slice is in reset or not loaded and high
otherwise, because the receive buffer never fills. The sender sees this on
``out_ready`` but never has a flit to send.

Memory port
-----------

Each slice has one memory port at the die edge. A request is transferred in a
cycle in which ``mem_req_valid`` and ``mem_req_ready`` are both high. Once
``mem_req_valid`` is high, the request stays unchanged until it is
transferred, unless an uncore reset takes hold. A line read carries the
address of the line's first word. Writes get no response. A read gets exactly
two beats in order, no earlier than the cycle after the request is accepted,
with any number of idle cycles before and between the beats. Memory serves
requests in order. It may still send beats for a read issued before an uncore
reset until the third uncore edge after ``uncore_rst_n`` falls, and it sends
none after that.

Configuration chain
-------------------

A serial chain on ``uncore_clk`` passes through the partitions, and in
arrangement A a single chain passes through all of them. While
``shift`` is high, each stage shifts ``data`` into its own shift register and
passes its last bit on. After the whole chain is loaded the loader raises
``commit`` for one cycle. ``shift`` and ``commit`` are registered at each stage,
so the commit pulse reaches the partitions one after another while the data
stand still. At the commit a partition copies its shift register into its
configuration registers and sets its ``loaded`` flag. Uncore reset clears the
shift register, the configuration registers and ``loaded``. The loader must
wait three uncore edges after ``uncore_rst_n`` is released before it shifts
the first bit. Two of them are the latency of the reset synchronizer, and the
third allows for a release that reaches the synchronizer too close to an edge
to be taken at it.

Bits may also be shifted while the chip runs. Shifts change nothing until a
commit, and a commit while the chip runs must carry the values already
loaded.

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

Configuration chains in arrangement B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B cannot run one chain straight through both slices. Such a chain would
enter s0 on its W side and s1 on its E side, and because s1 is s0 placed
R180, the same master pin would have to lie on W in one copy and on E in the
other. B therefore has one chain per half. Each is loaded at the chip ports of
its end core, passes the cores towards the middle, and ends at its slice,
whose ``cfg_out`` ports are chip ports.

.. list-table:: configuration chains of arrangement B
   :header-rows: 1

   * - loaded at
     - stages, first to last
     - tail at
     - length
   * - c0 ``cfg_in_*``
     - c0, c1, c2, s0
     - s0 ``cfg_out_*``
     - 128 bits
   * - c5 ``cfg_in_*``
     - c5, c4, c3, s1
     - s1 ``cfg_out_*``
     - 128 bits

The two chains share only the uncore clock and the uncore reset, so the
loader treats each as it would treat A's single chain. It runs them side by
side:

1. It waits three uncore edges after ``uncore_rst_n`` is released, as with
   one chain.
2. It shifts both chains in the same cycles, each from its own ``cfg_in``
   ports with its own stream, the last stage's fields first. Where the chains
   differ in length, the shorter one starts later so that both streams end in
   the same cycle.
3. In the next cycle it raises ``cfg_in_commit`` of both chains for one
   cycle.

Nothing in the partitions depends on the two loads being together. A core
issues no miss until its own slice is loaded, and a flit for a slice that is
not yet loaded waits for its ``in_ready``. The chip testbench runs only the
sequence above.

A partition sees the same sequence in both arrangements. Its stage shifts
while ``shift`` is high, hands its oldest bit, ``shift`` and ``commit`` on to
``cfg_out`` one cycle later, and takes one commit pulse. It cannot tell which
chain it is on or how long that chain is. In B the commit reaches c0 and c5
first and the slices three uncore cycles later, so each slice is loaded last
in its half.

Clocks and budgets
==================

Both clocks come from chip ports of each partition and are one clock at the
top: every ``core_clk`` port carries ``core_clk`` and every ``uncore_clk`` port
carries ``uncore_clk``, the core clock divided by two off chip with rising
edges aligned. The constraints take both clocks to rise at the same instant
at every partition's clock pins and time every crossing as synchronous data,
so the rising edges must be aligned there within the hold uncertainty of the
table below. There is no clock tree at the top, so each partition's clock
latency is its own tree's.

The core period is set near the core master's own limit at the slow corner.
We first hardened the core at 700 ps. At the floorplan it missed by 476 ps
after the stock repair (wire-load estimate), with the two-cycle multiplier
and the tag SRAM address among the worst paths, which puts the limit near
1180 ps before placement. We set 1100 ps. The start run misses 1100 ps by
about 180 ps after routing, all on the multiplier's product registers, so
the core's own limit is about 1280 ps and 1100 ps sits about 14% inside it.
The baseline landed in its band at this period, and the chip was frozen
there.

.. list-table:: clocks and margins (ps)
   :header-rows: 1

   * - setting
     - value
   * - ``core_period``
     - 1100
   * - ``uncore_period``
     - 2200
   * - setup and hold uncertainty
     - 20 and 10
   * - port driving cell and load
     - ``BUFx4_ASAP7_75t_R`` and 1 fF

Every interface path is split into two shares, one for each side, and each
master's SDC gives the other side's share as its port delay, counted from
the mean clock arrival at its own registers. A home-link path has one core
period in all. A response starts at a slice data bank and ends in the core's
load path, and a request starts at a core register and ends at the slice's
bank inputs. Chain and configuration links run from uncore to uncore through
a neighbour, and chip ports get half an uncore period outside.

.. list-table:: interface shares
   :header-rows: 1

   * - path
     - share
     - of
   * - home response, slice side
     - 0.55
     - ``core_period``
   * - home request, core side
     - 0.25
     - ``core_period``
   * - chain, other side and feedthrough
     - 0.35
     - ``uncore_period``
   * - configuration chain, other side
     - 0.35
     - ``uncore_period``
   * - chip ports, outside
     - 0.50
     - ``uncore_period``

The slice has no core clock. A core edge falls on an uncore edge or one core
period after it, so the slice writes the core's share against the next
uncore edge with one core period added. A request launched at a mid edge and
a response captured at one then get exactly one core period. Each reset port
feeds only its synchronizer and is bounded by one core period with no hold
check.

Resets
======

Each partition has its own reset ports. A reset port is asynchronous, and each
partition synchronizes both its assertion and its release with a two-stage
synchronizer in the port's clock domain. Every other register of the domain
takes the synchronized reset synchronously, so each register that drives
another domain changes only at its clock edge and is timed as ordinary data.
The clocks must run while a reset is asserted.

Each reset port must be held low for at least two cycles of its own clock
(``core_clk`` for ``core_rst_n``, ``uncore_clk`` for ``uncore_rst_n``). The
synchronizers have no asynchronous clear, and a pulse of two cycles holds an
edge at least half a period from either end at every partition, whatever the
delay of its reset net. A shorter pulse can reset some partitions and not
others. The uncore reset ports of all partitions are asserted and released
together, as one domain. Each core reset port may be asserted on its own at
any time, also while other core resets or the uncore reset are asserted.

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
each core's home slice and the cores that its home link passes, the chain
order, whether the outer chain ports go to chip ports or are joined, and the
configuration chains. The top generator writes the top netlist and the top
floorplan from it.

Arrangement A
-------------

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

Arrangement B
-------------

Arrangement B has one row of eight tiles, with the two slices in the middle
and three cores on each side. The east half is the west half placed R180.
R180 is MX and MY applied together, so like the mirrors it keeps the
direction of every layer.

.. code-block:: text

   west to east:  c0 R0   c1 MX   c2 R0   s0 R0 | s1 R180   c3 R180   c4 MY   c5 R180

Every tile has its N and S sides on the die boundary in every orientation, so
each copy takes its clocks, resets and memory port from its own edge. The
home link sits on the core's E side and the slice's home ports on its W side.
Each slice has three home ports (``NHOME`` of 3), one for each core of its
half. The core next to a slice reaches it directly, and the other two pass
their home links through one or two cores on the way:

.. list-table:: arrangement B home links
   :header-rows: 1

   * - core
     - home slice and port
     - cores passed
   * - c0
     - s0 ``home0``
     - c1, c2
   * - c1
     - s0 ``home1``
     - c2
   * - c2
     - s0 ``home2``
     -
   * - c3
     - s1 ``home2``
     -
   * - c4
     - s1 ``home1``
     - c3
   * - c5
     - s1 ``home0``
     - c4, c3

The top generator joins each core to its home port directly, whatever lies
between them, and the planner then routes a link that passes a core through
channels that it adds to the core master. Four of the six cores therefore
carry traffic that is not their own. The RTL of both masters is the same as
in A.

.. list-table:: arrangement B connections
   :header-rows: 1

   * - link
     - order
   * - chain, west to east
     - s0, s1 (slice identities 0 and 1), outer ports joined as the idle link
   * - configuration chains
     - c0, c1, c2, s0 and c5, c4, c3, s1

The chain and the configuration chains of B are described in `Chain in
arrangement B`_ and `Configuration chains in arrangement B`_.

The reduced form of B used in CI has one row of six tiles, two cores on each
side of the slices, and ``NHOME`` of 2. It keeps a home link through one core
in each half, the abutting chain link, the idle link and the two
configuration chains.

.. code-block:: text

   west to east:  c0 MX   c1 R0   s0 R0 | s1 R180   c2 R180   c3 MY

The core next to each slice has the slice's orientation in its own half
(c1 R0 beside s0 R0, c2 R180 beside s1 R180), as c2 and c3 do in B, so that
a slice home port faces the same core offset in both halves. Its home links are c0 to s0 ``home0`` through c1, c1 to s0 ``home1``, c2 to
s1 ``home1`` and c3 to s1 ``home0`` through c2. Its chain is s0, s1 with the
outer ports joined, and its configuration chains are c0, c1, s0 and c3, c2,
s1, each 88 bits long.

The release-two drop
--------------------

Release two is judged on arrangement B and again after a netlist drop that
adds a port group to the slice. The group is the *event port*: with each
response, a slice tells the requesting core how its request was served, and
the core counts the kinds in four counters that software reads. This is
what the cores lack today for any study of the shared L2, since a core sees
only the latency of its misses. The drop changes both masters, the slice
that sends the events and the core that counts them, so both are hardened
again, and every other net of the chip stays as it was.

Each home port ``k`` of the slice gets the two ports below, named like the
other home ports (``home_event_*`` with one home port, ``home<k>_event_*``
with more), and the core gets the same two ports as inputs.

.. list-table:: event port, per home port
   :header-rows: 1

   * - port
     - dir (slice)
     - width
     - clock
     - meaning
   * - ``home_event_valid``
     - out
     - 1
     - uncore_clk
     - high for one uncore cycle, together with the beat of each response
       on this port that carries ``home_resp_last``
   * - ``home_event_kind``
     - out
     - 2
     - uncore_clk
     - 00 a read that hit in this slice, 01 a read that missed in this slice
       and was refilled from memory, 10 a write to a line that this slice
       owns, 11 a read or a write to a line that another slice owns, served
       over the chain

The owner decides first and the access second, so a write to a line that
another slice owns is kind 11, never 10. Kinds 00 to 10 are all served by
the home slice, and 11 counts every request that crossed the chain.

Both outputs come from registers beside the response registers, so an
event is valid exactly in the cycle of the response's last beat, and it
follows the response rules: while a slice drops the responses of a port
after a core reset, it drops their events too, and no event leaves a slice
in reset or not loaded. The core counts an event at the mid edge at which it
takes that last beat, with the same condition as the beat itself (``mid``,
``home_resp_valid`` and ``home_slice_alive`` high while the miss waits), and
adds one to the counter of the event's kind. The four 32-bit counters are
read by ``csrr`` from ``hpmcounter3`` to ``hpmcounter6`` (``0xC03`` to
``0xC06``) in the order of the kinds. They are cleared by a core reset and
wrap around. A core in reset, or with its ``loaded`` flag clear, counts
nothing.

A counter is read when the ``csrr`` leaves the execute stage, and like a read
of ``mhartid`` the read stalls while ``loaded`` is clear. Every miss that
comes before the ``csrr`` in program order holds the pipeline until its last
beat, so the value read includes the event of each of them that reached the
core.

Because the event comes with the last beat, a request counts once, when its
response completes, and a reset between the beats cannot count it twice.
For example, a read that hits and is transferred at the end of uncore cycle
n has its beats in cycles n+2 and n+3, and its event in n+3. If an uncore
reset takes hold before n+3, the core sees ``home_slice_alive`` fall and
aborts the miss without a count, and after the reload it issues the miss
again, which counts once (as 01, since the tags were swept). An uncore
reset leaves the counters alone. A core reset clears them, and the
responses that the slice then drops carry their events with them. The chip
testbench's reset tests will check this: after a core reset alone in
mid-traffic all four counters read zero and then count only responses to
requests issued after it, after an uncore reset alone they keep their
values, and an uncore reset between the two beats of a read gives one
count for that load in all.

The event port is timed like the home link, at one core period from the
slice's register to the core's counter. Its slice share is 0.30 of
``core_period`` (330 ps), since the path starts at a register rather than at
a data bank, and the core's share is the rest (770 ps). The count is gated
by the mid-edge test ``home_phase != phase_q``, and ``home_phase`` arrives
with the home link's slice share of 605 ps, which leaves 1100 - 605 - 20 =
475 ps after the setup uncertainty for the test and whatever follows it. So
each counter computes its increment from its own Q, with a full core period
for the 32-bit add, and ``mid``, ``home_event_valid`` and
``home_event_kind`` only drive the select of the counter's input
multiplexer, which chooses between the counter and its increment within the
475 ps. The increment is held in a register of its own and follows the
counter in every core cycle, because with the add in front of the
multiplexer synthesis folds the select into the carry chain. Counts come
only at mid edges, two core cycles apart, so the increment is up to date for
every count.

Both masters' SDCs get the event port's delays under a heading of their
own, after the home link. In the slice, the core's
share is written against the next uncore edge with one core period added,
as for the home link (2 * 1100 - 330 = 1870 ps):

.. code-block:: tcl

   # Event port
   set event_outputs [get_ports -quiet {home*_event_*}]
   if {[llength $event_outputs]} {
     set_output_delay {*}$uncore_ref -max [expr {2 * $core_period - 0.30 * $core_period}] $event_outputs
     set_output_delay {*}$uncore_ref -min 0 $event_outputs
   }

In the core, the slice's share is the input delay (330 ps):

.. code-block:: tcl

   # Event port
   set event_inputs [get_ports -quiet {home_event_*}]
   if {[llength $event_inputs]} {
     set_input_delay {*}$uncore_ref -max [expr {0.30 * $core_period}] $event_inputs
     set_input_delay {*}$uncore_ref -min 0 $event_inputs
   }

The home link's port patterns do not match ``home_event_*``, so without
these lines both masters would harden the event ports unconstrained, and
the planner's interface budgets, which add to the delays that the SDC
gives, would have nothing to add to. Arrangement A's netlists have no event
ports, so ``get_ports -quiet`` finds none and the guard skips both
commands. Each master's SDC, read on A's netlist with and without the event
lines, must give the same ``write_sdc`` output.

In arrangement B each slice's event group ``k`` joins the core at the other
end of home link ``k``, which abuts the slice or reaches it through a
neighbour core, as that home link does.

The RTL must leave arrangement A's netlists as they are. Those are the
frozen netlists, except that the core's was synthesized again with its
``loaded`` gated by the configuration stage's flag (see core), which is
the same netlist in both arrangements. SystemVerilog cannot remove a port
with a parameter, and tying
the ports off in A would put three idle pins on every slice and every core,
which changes the frozen pin sets and hardenings. A wrapper around the
partition could not reach the engine's state without new ports on the
inner module either, and it would change the name and hierarchy of the
hardened master. So the event port follows the home port names: the define
``L2SLICE_EVENTS`` adds the ports to the slice's port list and the define
``CORE_L2_EVENTS`` to the core's, each taken as 0 when it is not set, and
the parameters ``EVENTS`` of the slice and ``L2_EVENTS`` of the core
(default 0) turn the logic on. Elaboration stops when a parameter differs
from its define. With both at 0, ``hpmcounter3`` to ``hpmcounter6`` remain
illegal CSRs that halt the core.

The new parameters, the check and the logic behind the generate conditions
stay in A's sources, so A's netlists are not assumed to be unchanged, they
are proven to be. A's two masters are synthesized again from the sources with both defines unset, by the flow that made A's
netlists (``make resynth``), and each netlist must equal A's frozen netlist
line for line once Yosys's source attributes are taken out. Yosys writes its
version into the netlist but no date, and it writes each source position as
a line of its own (``(* src = "PATH:LINE.COLUMN" *)``). The path follows the
folder of the checkout, and the line number follows any edit above it in
the source, so the whole files differ between two checkouts of the same
commit. The release run's start stage, synthesized in another folder than
the frozen start run, showed exactly that: every source line differed (890
in the core, 432 in the slice) and nothing else. ``tools/netlist_fingerprint.tcl`` gives the
length and CRC-32 of a netlist without those lines, and
``flow/netlists_A.txt`` holds A's two, the slice's from the freeze. A change to either
master's sources is taken only when both match. The event port's RTL also
keeps the source line of every module header and ``always_ff`` block where
it was, so in the frozen run's folder the slice's netlist is the frozen file
byte for byte.

The ``netlist`` lines of a change list fingerprint the whole file, so
``replay`` of A's change list refuses a netlist synthesized again in
another folder or from an edited source, even one of the same logic, with
``netlist differs``. Replay then needs the netlist files that the plan
read.

CI takes the reduced chip through a stand-in for this drop, made by a
script from its synthesized netlists, and ``make drop`` plans the drop of
arrangement A from the RTL.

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
