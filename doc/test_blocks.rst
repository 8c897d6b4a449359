===========
Test blocks
===========

1. Router
=========

1.1 Function
------------

The router test block is a five-port mesh router (north, east, south,
west and local) with virtual-channel input buffers and credit-based flow
control, and the network interface on its local port, which packetizes
host messages, reorders arriving packets and keeps the credits of the
local link. It is written as parameterized SystemVerilog in
``tests/cases/noc_router/rtl`` with top module ``noc_router_top``.

1.2 Ports
---------

The ports of ``noc_router_top`` are listed in the following table. Link
ports are indexed 0 to 3 for north, east, south and west, and each link
bus is packed with port 0 in the lowest bits. ``FW`` is the flit width
(section 1.3).

=====================  =====  ==========  =========  ==========================================
Port                   Dir    Width       Clock      Function
=====================  =====  ==========  =========  ==========================================
``clk_core``           in     1           own        router clock in the func mode
``clk_slow``           in     1           own        router clock in the slow mode
``clk_ni``             in     1           own        network-interface clock
``slow_mode``          in     1           static     selects ``clk_slow`` for the router
``rst_core_n``         in     1           async      router reset, active low
``rst_ni_n``           in     1           async      network-interface reset, active low
``node_x``             in     2           static     router column in the mesh
``node_y``             in     2           static     router row in the mesh
``link_in_valid``      in     4           core       flit present on an input link
``link_in_flit``       in     4*FW        core       input flits
``link_in_credit``     out    4*VCS       core       one pulse for each freed input slot, per VC
``link_out_valid``     out    4           core       flit present on an output link
``link_out_flit``      out    4*FW        core       output flits
``link_out_credit``    in     4*VCS       core       credits returned by the downstream router
``host_tx_valid``      in     1           ni         message beat offered
``host_tx_ready``      out    1           ni         message beat taken
``host_tx_dest``       in     4           ni         destination ``{y, x}``
``host_tx_data``       in     DW          ni         message beat
``host_tx_last``       in     1           ni         last beat of the message
``host_rx_valid``      out    1           ni         delivered beat present
``host_rx_ready``      in     1           ni         delivered beat taken
``host_rx_src``        out    4           ni         source ``{y, x}`` of the message
``host_rx_data``       out    DW          ni         delivered beat
``host_rx_last``       out    1           ni         last beat of the message
=====================  =====  ==========  =========  ==========================================

A transfer on a host port takes place on a ``clk_ni`` edge at which valid
and ready are both high. A requester holds valid, with its data,
destination and last flag, until the transfer. Once high,
``host_rx_valid`` and its beat hold until the beat is taken or a reset
asserts. A mesh link has no ready. A flit is sent only against a credit,
and a credit pulse returns one slot of one VC. The destination
``host_tx_dest`` is sampled with the first beat of a message. ``node_x``
and ``node_y`` change only while both resets are asserted.

1.3 Parameters
--------------

The parameters of ``noc_router_top`` are listed in the following table,
with the full set, the reduced set for CI and the netlist drop of the
second release. The top module keeps its name in every set, and the flow
passes the values as ``VERILOG_TOP_PARAMS``. The define
``NOC_ROUTER_REDUCED`` makes the reduced set the top's default, so that
sign-off and the testbench select it without overriding any parameter.

=================  =====  =======  =====  ====================================================
Parameter          Full   Reduced  Drop   Meaning
=================  =====  =======  =====  ====================================================
``VCS``            4      2        4      virtual channels on every port
``DW``             62     19       62     host beat and flit payload bits
``FW``             66     22       66     flit bits, ``DW + log2(VCS) + 2``, derived
``MESH_SRAM``      1      0        1      mesh input buffers in SRAM (1) or flip-flops (0)
``MESH_DEPTH``     64     2        128    flits per VC in a mesh input buffer, and the
                                          credits each output starts from
``LOCAL_DEPTH``    5      5        8      flits per VC in the local input buffer, at least
                                          ``MAX_BEATS + 1``
``LOCAL_CREDITS``  2      2        2      credits per VC toward the network interface
``FIFO_DEPTH``     8      4        8      entries of each asynchronous FIFO, at least
                                          ``VCS * LOCAL_CREDITS``
``WINDOW``         4      2        4      reorder window, messages per source
``MAX_BEATS``      4      4        4      longest message in beats
``SEQW``           8      4        8      sequence number bits
=================  =====  =======  =====  ====================================================

Elaboration stops with a missing module (``noc_router_top_parameter_error``
or ``sram_size_not_in_kit``) when a rule of the table is broken or an SRAM
size has no macro in the kit. The SRAMs that each set implies are given in
the following table. A word holds a flit without its VC field, two type
bits and ``DW`` payload bits.

=========  ================================  =====================================
Set        Mesh input buffers (8 macros)     Reorder buffer (2 macros)
=========  ================================  =====================================
Full       ``fakeram7_128x64``               ``fakeram7_128x64``
Reduced    flip-flops                        ``fakeram7_64x21``
Drop       ``fakeram_256x64``                ``fakeram7_128x64``
=========  ================================  =====================================

The full set therefore has exactly ten macros and the reduced set two. A
mesh bank holds ``VCS * MESH_DEPTH / 2`` words, and a reorder bank
``16 * WINDOW * MAX_BEATS / 2``. The drop doubles the mesh VC buffers from
64 to 128 flits and the local input buffer from 5 to 8 flits, which turns
every mesh bank into the 256-word ``fakeram_256x64`` of the kit (16.72 um
by 42.00 um, pins on M4, against 16.72 um by 21.60 um for
``fakeram7_128x64``). Its sources are the same, only the parameters
change.

1.4 Flits and packets
---------------------

A flit is ``{type[1:0], vc, payload[DW-1:0]}``, with the type in the top
bits. The types are given in the following table.

========  ======  =================================================
Type      Code    Payload
========  ======  =================================================
body      00      one message beat
tail      01      last beat of the message
head      10      header
single    11      header, a packet with no data
========  ======  =================================================

The header holds the destination ``{y, x}`` in bits 3 to 0, the source
``{y, x}`` in bits 7 to 4 and the sequence number in bits ``8 + SEQW - 1``
to 8. The remaining payload bits are zero. A message of n beats travels as
a head and n flits of data, the last one a tail. Node ``{y, x}`` is
numbered ``4y + x``, so at most sixteen nodes are addressed.

1.5 Router
----------

Each input port has a buffer of ``MESH_DEPTH`` (or ``LOCAL_DEPTH``) flits
for every VC, the VC state (idle, or active with its output port and
output VC) and the route of the flit at the head of each VC. The route is
dimension-ordered. A packet moves in x first, toward east when the
destination column is higher, and then in y, toward north when the
destination row is lower. A packet for this node goes to the local port.
A mesh input carries only packets that XY routing brings to it, from
sources on that side.

A mesh input buffer is held in two single-port SRAM banks. Slot s of a VC
lies in bank ``s mod 2``, so the flits of one VC alternate between the
banks. In a cycle the bank ports serve, in this order, a write held over
from the cycle before, one read and the arriving flit. An arriving flit
that finds its bank taken, or kept for a read that depends on a pop,
waits in a one-flit skid register, which is always written on the next
cycle. Reads fill a two-flit queue for each VC in flip-flops, from which
the allocators and the crossbar take their flits. The read goes round
robin to a VC whose queue and read in flight hold fewer than two flits.
When there is none, it goes to a VC that holds two and requests the
switch, in the cycle in which that VC is popped, and that VC's bank is
kept before the pop is known, because the pop settles late in the cycle.
Each VC can thus stream one flit per cycle within a packet. The local
input buffer is held in flip-flops and forwards a packet only when its
tail is stored (store and forward), which section 1.8 relies on.

An idle VC with a head at its front requests an output VC at its routed
port. The VC allocator grants one request for each output port per cycle,
round robin over the 20 input VCs (10 in the reduced set), and gives the
lowest free output VC. Switch allocation is separable and input first.
Each input port picks one active VC that holds a credit for its output VC,
round robin, and each output port then picks one of the input ports that
chose it, round robin. The winners cross ``noc_crossbar``, which is purely
combinational, with the output VC written into the flit, into a register
at each output port. A tail frees the output VC and returns the input VC
to idle.

Each output port counts one credit for each VC. A flit sent takes one, and
a credit pulse (or, on the local port, the credit count from the network
interface) adds back. Each input port sends one credit pulse for a VC for
each flit that leaves the VC. After a reset every credit counter starts
at zero, and each input port grants its whole buffer by ``MESH_DEPTH``
pulses on each VC, one per cycle, from its third cycle after the reset
(section 1.8). A neighbour first sees a pulse at the fourth router clock
edge after ``rst_core_n`` rises.

1.6 Network interface
---------------------

The network interface runs on ``clk_ni``. Its transmit side turns a host
message into a packet. It picks a VC that holds a credit for the router's
local input buffer, round robin, sends the head, and then one flit for
each beat taken from the host. The sequence number counts per
destination. A message longer than ``MAX_BEATS`` is cut into packets of
``MAX_BEATS`` beats, and each piece arrives at the destination as a
message of its own.

The receive side keeps a reorder buffer of ``WINDOW`` slots for each of
the sixteen sources. The slot of a message is ``{source, seq mod WINDOW}``
and holds up to ``MAX_BEATS`` beats in the two SRAM banks (bank = beat
number mod 2). For every source the interface holds the next expected
number. A head whose number is below it (in modular arithmetic, the lower
half of the number space) is stale, and its packet is dropped. A head at
or above the expected number plus ``WINDOW`` waits in the interface, apart
from the resynchronization after a reset (section 1.8), so each source
must keep at most ``WINDOW`` messages outstanding toward one destination.
A message counts against its source's window until its first beat is shown
on ``host_rx``, a single-flit packet until a later message of its source
is shown, and a message that the buffer skipped until it has left the
destination router. Complete messages are delivered in sequence order, one
source at a time and round robin among the sources whose next message is
complete. A message is read into a host queue of ``MAX_BEATS`` beats and
shown on ``host_rx`` only once all its beats are there. Once shown, a
message's beats follow on consecutive ``clk_ni`` cycles while
``host_rx_ready`` is high. A single-flit packet is a message with no
beats, which moves the expected number on without a delivery.

Each flit taken from the FIFO waits one ``clk_ni`` cycle in a one-flit
front register before the reorder buffer takes it, and flits that need not
wait pass at one per cycle. A head is checked against its source's window
in the cycle before as well, and it is taken only when both checks let it
in. A head whose window moved in the cycle before therefore waits one
cycle more, and a number is given up only when both checks find the head
beyond the window.

The local link has its own credits. The router's local output starts from
zero and is granted ``LOCAL_CREDITS`` per VC by the interface, which then
returns one for each flit it takes from the FIFO. The interface's transmit
side is granted ``LOCAL_DEPTH`` per VC by the router's local input. Each
credit return crosses the clock boundary as a Gray-coded count for each VC
through a two-flop synchronizer (``credit_cross``), and the receiving side
adds the difference to the last count it saw. Flits cross in an
asynchronous FIFO of ``FIFO_DEPTH`` entries in each direction, with Gray
pointers. The read pointers pass two-flop synchronizers and the write
pointers three flops (section 1.8).

1.7 Clocks and modes
--------------------

The block has two clock domains, given in the following table.

===========  ================================  =============================================
Domain       Func mode / slow mode             Drives
===========  ================================  =============================================
router       ``clk_core`` / ``clk_slow``       router, reset control, router sides of the
                                               FIFOs and credit crossings
ni           ``clk_ni`` / ``clk_ni``           network interface, its sides of the FIFOs
                                               and credit crossings
===========  ================================  =============================================

The router clock is selected by ``slow_mode`` in ``clock_mux``, which
holds two kit cells with a keep attribute. Their instance paths are listed
in the following table, as they appear in the flat netlist of the stock
flow.

============================  ======================  ==================================
Instance                      Cell                    Function
============================  ======================  ==================================
``u_clock_mux.u_mux``         ``AO22x2_ASAP7_75t_R``  ``Y = slow_mode ? clk_slow :
                                                      clk_core``, the router clock
``u_clock_mux.u_select_inv``  ``INVx2_ASAP7_75t_R``   inverted select
============================  ======================  ==================================

The select is static. It may change only while ``rst_core_n`` is low, so
the mux never passes a glitch to running logic. The testbench uses a
behavioural model of ``clock_mux`` (``models/clock_mux.sv``). The two
domains are asynchronous to each other, and ``clk_core`` and ``clk_slow``
are never active together.

1.8 Resets
----------

Each domain has its own reset, asserted asynchronously and released
synchronously by a two-flop synchronizer in its own clock. Either reset
may be of any length and acts at its assertion. No port takes a transfer
while a domain behind it is in reset. The following table shows what is
behind each port and what the port does meanwhile.

==============================  ============  ================================================
Port                            Domains       While in reset
==============================  ============  ================================================
mesh links                      router        ``link_in_credit`` and ``link_out_valid`` low,
                                              incoming credits and flits ignored
``host_tx``                     ni, router    ``host_tx_ready`` low
``host_rx``                     ni, router    ``host_rx_valid`` low
local link (inside the block)   ni, router    neither side pushes or pops a FIFO, and no
                                              credit is granted
==============================  ============  ================================================

A router input port grants no credit before its third router clock cycle
after ``rst_core_n`` rises. A neighbour on the same reset returns its own
credits no earlier than that, so the first credit the router receives
always finds its counters out of reset, and the first flit sent with a
granted credit is taken. A neighbour on another reset must wait for the
router's first credit pulse in the same way. Both ends of a mesh link are
reset together, so a reset of one router alone also clears each
neighbour's side of the links to it, as the neighbour's own reset would.

The effect of each reset is given in the following table. The host-side
state consists of the host queue and the record of a host message in
progress. The sequence state consists of the transmit sequence numbers and
the expected numbers of the reorder buffer.

========================  ========================================================================
Reset                     Effect
========================  ========================================================================
``rst_core_n`` alone      The whole router is cleared, so every flit inside it is lost and the
                          mesh neighbours must drop any packet cut on a link. Both sides of
                          both FIFOs and credit crossings are cleared. The network interface
                          except its host-side state and sequence state is held in reset
                          until three ``clk_ni`` cycles after ``rst_core_n`` rises, so its
                          reorder slots and credits are cleared. A host message of which some
                          beats were taken is dropped up to its last beat after the release.
                          Complete messages in the host queue are kept and shown after the
                          release. A message of which the host has taken some beats shows
                          only its remaining beats. The host port may take the rest of a cut
                          message, which is dropped, once the interface leaves reset, before
                          the router does.
``rst_ni_n`` alone        The network interface is cleared, host-side state included, and both
                          sides of both FIFOs and credit crossings are cleared, the part that
                          the router reads once it sees the link down. The router stays up.
                          Its local output takes no new packet, drops the remaining flits of a
                          packet whose head already went to the interface, and counts zero
                          credits until the interface grants them again. Its local input drops
                          every packet that has not started, lets the started one leave (it is
                          complete, by store and forward) and grants its credits again when it
                          is empty. Mesh traffic continues, and packets for the local port
                          wait in their input VCs.
both together             Both resets low at the same time, in either order. Everything above
                          happens, and the sequence state starts from zero.
========================  ========================================================================

After a reset of either domain alone, the sequence numbers continue, and
the reorder buffer does not know which messages were lost. A number is
used up once the first beat of its packet is taken from the host, so a
head that a reset drops before that leaves its number to the message's
next head. Messages lost
in the reset no longer count against their source's window, so a
source's messages in flight can span more than ``WINDOW`` numbers. Each
source is therefore resynchronized on the first head that arrives from
it at or above its expected number e, which the reset keeps (number k),
and k can lie more than ``WINDOW`` above e. For numbers below k +
``WINDOW`` the buffer may then skip a number whose slot holds nothing
when a later message is complete, and it gives up the expected number,
with any part of its message already stored, when a head at or above the
expected number plus ``WINDOW`` waits and no message of the source can
be delivered. From k + ``WINDOW`` on it delivers strictly in order
again. Besides what the table above clears, messages of a source
numbered from e to k + ``WINDOW`` - 1 may thus be lost or dropped as
stale, and no other message is lost. A head below e stays stale across
the reset and never resynchronizes its source, because a message that
the buffer skipped before the reset may still wait in a mesh input VC
for several microseconds, and delivering it would put it behind later
messages of its source. As in section 1.6, k must lie less than half
the number space above e. Messages that this
node had sent and that a reset lost leave a gap that a remote reorder
buffer in strict order waits on, because the protocol has no
acknowledgment. A system must reset the remote interfaces as well, or
keep traffic to this node's sources quiet across such a reset.

The router sees either reset as the link going down. The link reset
(``u_reset.link_stage``) is asserted by either reset and released two
router edges after ``purge`` is high, once both resets are high.
``link_up`` is the link reset seen through a two-flop synchronizer, so it
falls two or three router edges after the assertion, and ``purge`` rises
one edge later. Both therefore take effect before the router side of the
link leaves reset, however short the reset. While ``link_up`` is low, the
local output takes no new packet and counts no credits, and the local
input takes no flit.

The resets inside the block are given in the following table. Each side
of each crossing is split by what reads it. On the router side the part
that the interface samples (the Gray read pointer of ``u_fifo_to_router``,
the write side of ``u_fifo_to_ni`` and the counters of ``u_credit_to_ni``)
takes ``link_rst_n``, and the part that the router reads takes
``core_rst_n`` and is also cleared on the router clock while ``link_up``
is low. On the interface side the part that the router samples (the write
side of ``u_fifo_to_router``, the Gray read pointer of ``u_fifo_to_ni``
and the counters of ``u_credit_to_router``) takes ``ni_link_rst_n``, and
the part that the interface reads takes ``ni_rst_n``.

=================  ======  ==========================  ==================================  ===========================================
Reset              Clock   Asserted by                 Released                            Clears
=================  ======  ==========================  ==================================  ===========================================
``core_rst_n``     router  ``rst_core_n``, at once     two router edges after it rises     the router, the router side that it reads
``link_rst_n``     router  either reset, at once       one router edge after ``link_up``   the router side that the interface samples
                                                       rises
``ni_link_rst_n``  ni      either reset, at once       three ``clk_ni`` edges after both   the interface side that the router
                                                       are high                            samples, the host ports' gate (``live_q``)
``ni_rst_n``       ni      either reset, two or three  with ``ni_link_rst_n``              the interface except host-side and sequence
                           ``clk_ni`` edges later                                          state, the interface side that it reads
``host_rst_n``     ni      ``rst_ni_n``, two or three  four ``clk_ni`` edges after it      host-side state
                           ``clk_ni`` edges later      rises
``seq_rst_n``      ni      both together, at once      two ``clk_ni`` edges after either   sequence state
                                                       rises
=================  ======  ==========================  ==================================  ===========================================

A register that keeps running through a reset of one domain alone sees
that reset only through its own clock. The third flop of the write
pointer toward the router (section 1.6), one more than ``link_up`` has,
makes the interface's cleared pointer reach the local input only after
``link_up`` is low. The credit count toward the router may change on the
edge before ``link_up`` falls, and the local output ignores its credits
while the link is down.

``ni_rst_n`` is the first stage of ``ni_link_rst_n`` seen through two
flops of ``clk_ni`` (``u_ni_sync``), which take ``seq_rst_n``, so both
are released on the same edge. The interface runs on until ``ni_rst_n``
falls, while what the router samples is cleared at once, so the router
never reads a stale pointer or count, whatever the ratio of the clocks.
The third flop of the write pointer toward the interface shows the write
side that cleared at the assertion only once the read side is in reset.
The credit count toward the interface needs no third flop, since a count
sampled at the first edge reaches only the transmit credits, which
``ni_rst_n`` clears at the third edge at the latest, before any other
register reads them. Each FIFO clears its write address and full flag on
the write clock and writes nothing while its write side is in reset. A
write at the assertion can therefore only land in a free entry, and a
flit that either side pushes before it sees the reset is dropped.

The host ports are closed from the assertion by ``live_q``. The transmit
side runs on its own view of a host transfer, and only the host records
sample the ports: ``host_open`` and ``first_taken`` for ``host_tx`` and
``shown`` for ``host_rx``. At an assertion on the edge of a transfer,
these records, like the host, may take the transfer or not. Host-side
state sees ``rst_ni_n`` through two flops of ``clk_ni`` (``u_host_sync``),
which take ``seq_rst_n``. In the interface, each beat taken into the host
queue and each beat shown to the host is first recorded in one flop, from
which the queue's pointers move. The fetched beat has no reset and is
written into the entry after the last one taken, which is free, so a
message is committed whole or not at all. A transmit sequence number
steps on the cycle after ``first_taken`` records the first beat of its
packet, and the numbers are held in Gray code, so a record that settles
late at an assertion leaves the old number or the next. The
synchronizer through which the interface sees its own reset
(``u_live_sync``) takes ``seq_rst_n``, so the resynchronization of the
reorder buffer starts on the clock. Of the reorder state only the
expected numbers are kept. Which sources are resynchronized, and where
their recovery ends, is cleared with the rest of the interface.

1.9 SRAMs, synchronizers and exceptions
---------------------------------------

The SRAM macros are instantiated by ``sram_1rw``, which chooses the kit
macro by size. Their instance paths in the flat netlist are given in the
following table.

===========================================================================================  ================  ==========
Instance                                                                                     Index             Set
===========================================================================================  ================  ==========
``u_router.g_mesh_in[p].u_input.g_sram.u_buffer.g_bank[b].u_sram.g_128x64.u_macro``          p 0 to 3, b 0, 1  full
``u_router.g_mesh_in[p].u_input.g_sram.u_buffer.g_bank[b].u_sram.genblk1.g_256x64.u_macro``  p 0 to 3, b 0, 1  drop
``u_ni.u_rx.g_bank[b].u_sram.g_128x64.u_macro``                                              b 0, 1            full, drop
``u_ni.u_rx.g_bank[b].u_sram.g_64x21.u_macro``                                               b 0, 1            reduced
===========================================================================================  ================  ==========

The macros are black boxes in synthesis. The flow reads their LEF and
their single Liberty view, which serves both corners because the kit has
no other. For simulation, ``models/`` holds behavioural models of
``fakeram7_128x64``, ``fakeram_256x64`` and ``fakeram7_64x21``. The kit's
own model of ``fakeram7_64x21`` ORs write data into the stored word, so
it is not used.

The clock-domain crossings are listed in the following table. The first
flop of each synchronizer (``meta_q``, ``stage[0]`` or ``link_stage[0]``)
may go metastable.

==================================================  =============  =====================
Flops                                               From / to      Carries
==================================================  =============  =====================
``u_fifo_to_router.u_wr_ptr_sync.meta_q, sync_q``   ni / router    Gray write pointer
``u_fifo_to_router.u_rd_ptr_sync.meta_q, sync_q``   router / ni    Gray read pointer
``u_fifo_to_ni.u_wr_ptr_sync.meta_q, sync_q``       router / ni    Gray write pointer
``u_fifo_to_ni.u_rd_ptr_sync.meta_q, sync_q``       ni / router    Gray read pointer
``u_credit_to_ni.u_count_sync.meta_q, sync_q``      router / ni    Gray credit counts
``u_credit_to_router.u_count_sync.meta_q, sync_q``  ni / router    Gray credit counts
``u_reset.u_core_reset.stage``                      pin / router   ``rst_core_n``
``u_reset.link_stage``                              pins / router  either reset
``u_reset.u_link_up_sync.meta_q, sync_q``           router         link reset level
``u_reset.ni_stage``                                pins / ni      either reset
``u_reset.u_ni_sync.meta_q, sync_q``                ni             interface reset level
``u_reset.u_host_reset.stage``                      pin / ni       ``rst_ni_n``
``u_reset.u_host_sync.meta_q, sync_q``              ni             host reset level
``u_reset.u_seq_reset.stage``                       pins / ni      both resets together
``u_ni.u_live_sync.meta_q, sync_q``                 ni             interface reset level
==================================================  =============  =====================

Besides the synchronizers, the FIFO storage ``u_fifo_to_router.mem`` and
``u_fifo_to_ni.mem`` is written in one domain and read through a
multiplexer in the other. Those paths need a maximum delay of one period
of the reading clock, data path only, and the Gray pointer buses a skew
of at most one period of the faster clock. Every other path between the
domains is false.

1.10 Synthesis
--------------

The stock synthesis of ORFS on ASAP7 (``CORNER=WC``, flat, every other
setting at its default) gives the counts in the following table. The
placed count is expected 10 to 20 percent higher, from buffering and
repair.

=========  ===========  ======  =======================  =========
Set        Cells        Flops   Area (um2)               SRAMs
=========  ===========  ======  =======================  =========
Full       46,402       7,449   9,850 (3,440 of SRAM)    10
Reduced    12,282       1,828   1,780 (113 of SRAM)      2
Drop       50,900       8,330   13,225 (6,188 of SRAM)   10
=========  ===========  ======  =======================  =========

The reduced set exceeds its target of about 6,000 cells. Its reorder
state for sixteen sources alone takes about 3,000 cells, and smaller
values would cut function, so the set was kept as it is.

1.11 Floorplan
--------------

The stock floorplan stage sizes a square core from ``CORE_UTILIZATION``,
with a 2 um margin to the die, and three project scripts lay the block
out in it. ``flow/floorplan_plan.tcl`` computes every SRAM's place from
the core, ``flow/io_constraints.tcl`` (``IO_CONSTRAINTS``) restricts each
port's pins to its own edge, clear of the SRAMs, and
``flow/macro_place.tcl`` (``MACRO_PLACEMENT_TCL``) places the SRAMs FIRM
at their planned places, then cuts the rows out of the channels to the
core edge (section 1.12). ``place_macro`` moves each SRAM up from its
planned place by less than one M4 pitch (0.048 um), so that its M4 pins
lie on the M4 tracks, and the script stops if a pin is still off them or
if a gap has fallen below the channel width less that pitch. The stock tap cell and grid scripts follow
unchanged, and the rows halo (``MACRO_ROWS_HALO_X`` and ``_Y``, 2 um)
cuts the rows back from every SRAM.

Each input unit's two banks stand at its port's edge. On the west and
east edges they flank the port's pins, one above the other with the pin
edge toward the core. On the north and south edges they stand stacked,
one above the other, at the east end of the port's stretch, with the pin
edge west toward the pins. The host port shares the south edge with port
S, port S on the west half and the host port on the east half, and the
interface's two receive banks flank the host pins side by side with
their pin edges toward them. The west and east columns take the two upper
corners, the interface the lower right one, and the lower left corner is
left to port S's pins. The upper bank of the east column faces the back
of the upper north bank across a channel. The places are given in the
following table as the lower-left corner from the core origin. C is the
channel width of section 1.12, w and h are the SRAM's width and height,
and X and Y are the core's. Each coordinate is rounded away from its
neighbour to the site grid in x and the row grid in y, so no planned gap
is narrower than C. The move onto the tracks can take up to 0.047 um of a
gap, which leaves at least 2.92 um, the bus width of section 1.12.

==============  ====  ==================  ============  ======  ================================
Unit            Bank  x                   y             Orient  Pin edge faces
==============  ====  ==================  ============  ======  ================================
input W (3)     0     C                   2C + h        MY      the core
input W (3)     1     C                   Y - C - h     MY      port N's pins
input N (0)     0     X - 2C - 2w         Y - C - h     R0      port N's pins
input N (0)     1     X - 2C - 2w         Y - 2C - 2h   R0      the core
input E (1)     0     X - C - w           2C + h        R0      the core
input E (1)     1     X - C - w           Y - C - h     R0      the channel to bank N 0
input S (2)     0     X/2 - C/2 - w       C             R0      port S's pins
input S (2)     1     X/2 - C/2 - w       2C + h        R0      the core
interface       0     X/2 + C/2           C             MY      the host pins
interface       1     X - C - w           C             R0      the host pins
==============  ====  ==================  ============  ======  ================================

The fakeram7 pins lie on the macro's left edge on M4, so R0 turns the
pin edge west and MY east. The reduced set has the interface's banks
only, in the same two places.

A macro within one channel of a core edge shadows that edge over its own
length and its 2 um halo. Each port takes the longest stretch of its edge,
or of its half of the south edge, that no shadow covers. For ports W and E
and the host port that is the stretch between their own two banks, for
port N the stretch from the west column to its stack, and for port S the
stretch from the core corner to its stack. In the reduced set the mesh
ports have no banks and take their whole edge. The pins are listed by
edge in the following table.

=================  =====  ======================================================
Edge               Layer  Pins
=================  =====  ======================================================
north              M5     port 0 (N), its ``link_in_*`` and ``link_out_*`` slices
east               M4     port 1 (E)
south, west half   M5     port 2 (S)
south, east half   M5     ``host_tx_*``, ``host_rx_*``, ``clk_ni``, ``rst_ni_n``
west               M4     port 3 (W), and ``clk_core``, ``clk_slow``,
                          ``slow_mode``, ``rst_core_n``, ``node_x``, ``node_y``
=================  =====  ======================================================

Each mesh port's pins form two groups in bit order, the input link with
its returned credits (``link_in_valid``, ``link_in_flit``,
``link_in_credit``) and the output link with the credits it receives
(``link_out_valid``, ``link_out_flit``, ``link_out_credit``). The host
port's transmit and receive pins form one group each. Pins stand one track
apart (``PLACE_PINS_ARGS``), because at 76% the host port's stretch is
14.5 um long for 140 pins, which two tracks (13.4 um) would nearly fill.

A port's pocket is the stretch of rows in front of its pins between the
halos of the macros that bound it. The cells of the port's input unit
and link logic gather there, and the clock-tree stage's repair adds its
hold buffers at the link inputs and the bank data pins, 46 to 98 um2 of
cells per mesh port and 14 to 17 um2 at the host port
(``runs/router_floorplan.rst`` section 6). The detailed placer that
follows the repair moves cells only a short way, so a pocket that the
repair fills past the row-fill limit leaves cells unplaced. Every mesh
port's pocket is therefore made at least as wide as the pockets of ports
W and E, which hold the same 142 pins and never failed. The widths, for
the rows between the halos, are given in the following table.

==================  ============================  =================
Pocket              Width                         73% to 76%, um
==================  ============================  =================
W and E             Y - 3C - 3h - 4 um            37.3 to 34.9
N, stacked          X - 3C - 3w - 4 um            52.1 to 49.8
S, stacked          X/2 - C/2 - w - 2 um          37.4 to 36.2
host                X/2 - 3C/2 - 2w - 4 um        15.7 to 14.5
N, side by side     X - 4C - 4w - 4 um            32.4 to 30.0
S, side by side     X/2 - 3C/2 - 2w - 4 um        15.7 to 14.5
==================  ============================  =================

The last two rows are the earlier plan, which failed at 74% and 75%.
Stacking gives a pocket back one bank and its channel, w + C (19.7 um) on
the north edge and w + C + 2 um (21.7 um) on the south edge, whose corner
is left free of banks. A stacked S pocket
is at least as wide as the W and E pockets while Y - X/2 <= 5C/2 + 3h -
w + 2 um = 57.5 um. The core shrinks as the utilization rises, so the
rule holds from 73% up, by 0.08 um at 73% (115.2 by 115.0 um), and fails
at 72%, below the window (section 1.13). The host port is held only to its
pin span (140 pins at one M5 track, 6.7 um), because the repair adds
at most 17 um2 there, against 46 um2 or more in every mesh pocket.

1.12 Channel width
------------------

A channel is sized for the widest bus expected through it. In the plan
above that is the channel which the pin edge of a corner bank faces. All
138 signal pins of a ``fakeram7_128x64`` leave through it toward the core,
along the channel, so only the routing layers that run in the channel's
own direction carry them. These channels are vertical, so M3, M5 and M7
carry the bus, while M2, M4 and M6 only cross the channel. Their capacity,
from the kit's technology LEF and the platform's track and grid scripts,
is given in the following table.

=====  =========  ==============  ==============================================
Layer  Pitch, um  Tracks per um   Note
=====  =========  ==============  ==============================================
M3     0.036      27.78
M5     0.048      19.63           20.83 less the grid's stripe pair, 0.312 um
                                  (two 0.12 um stripes 0.072 um apart) in 5.4 um
M7     0.064      15.63
Sum               63.04
Used              47.28           after the global router's layer adjustment of
                                  0.25
=====  =========  ==============  ==============================================

The channel width is the pin count divided by 47.28 tracks per um, rounded
up to whole rows (0.27 um, which is also five sites, so a channel is a
whole number of sites and rows in either direction), and never narrower
than the macro halo (``MACRO_PLACE_HALO``, 2 um), so that no macro stands
in another's halo. The result for both sets is given in the following
table. The same width is kept between macros and between a macro and the
core edge, and it is set as ``ROUTER_MACRO_CHANNEL`` in each set's
``config.mk``.

=========  ====================  ===========  =============  ==================
Set        SRAM                  Signal pins  Pins / 47.28   Channel
=========  ====================  ===========  =============  ==================
Full       ``fakeram7_128x64``   138          2.92 um        2.97 um (11 rows)
Reduced    ``fakeram7_64x21``    51           1.08 um        2.16 um (8 rows,
                                                             set by the halo)
=========  ====================  ===========  =============  ==================

Between two macros a channel lies inside both rows halos and holds no
rows. Between a macro and the core edge the halo leaves 2.97 - 2.00 =
0.97 um in the full set, which holds three whole rows (0.81 um) once the
row reaching into the halo is cut. Such a strip is walled in by the SRAM
and the core edge, so a cell placed in it can only move along it. The
nearest rows past the SRAM lie 21.6 + 2 x 2 = 25.6 um (95 rows) away,
close to the detailed placer's limit of 100 rows, and along its length a
strip under a north or south bank reaches only the mouth of the port's
pocket, which the port's own logic already fills.
``flow/macro_place.tcl`` therefore cuts the rows of every channel to a
core edge, along the macro and its halo and on to the core corner where
the macro stands in one, so that no channel holds rows. The cut takes
223.4 um2 of rows from the full set at every utilization, in 11 strips
beside the eight SRAMs that stand within a channel of a core edge. In the
reduced set only 0.16 um remains outside the halo, less than a row, so
nothing is cut there.

1.13 Rows and utilization window
--------------------------------

ORFS sizes the core from the cell and macro area alone, at ``A / u`` for
utilization ``u``, with each side rounded down to whole sites and rows.
``A`` is the synthesized cell area with the SRAMs' LEF area, 9,696.3 um2
for the full set (6,084.8 um2 of cells and 3,611.5 um2 of SRAM) and
1,656.0 um2 for the reduced set. Since neither the channels nor the halo
shrink, the SRAMs, their halo rings and the channels take the same row
area at every utilization: 5,472.0 um2 for the full set (3,611.5 um2 of
SRAM, 1,637.1 um2 of halo rings and channels, and the 223.4 um2 cut in the
edge channels) and 298.3 um2 for the reduced set. The rows left are
therefore

    rows(u) = core(u) - 5,472.0 um2 (full set)

and taps and end caps hold another 50 to 53 um2 of them. The rest is free
for the logic.

The final cell area is estimated as the placed cell area times ``1 + g``.
``g`` is the frozen baseline's growth of cell area (taps, end caps,
fillers and SRAMs left out) from its placement to its final database,
6,543.9 / 6,148.2 - 1 = 0.0644, from the 82% baseline of
``runs/router_baseline.rst`` section 6, and it is set as
``BLOCK_AREA_GROWTH``. The estimate must not exceed 95% of the free rows
(``BLOCK_ROW_FILL``). The figures of the full set's floorplans are given
in the following table (``runs/router_floorplan.rst`` section 6). They
take the cells before placement (6,181.5 um2), which the baseline's
placement brought 0.5% lower.

======  =========  ========  ========  ===============  ========  ============
u       Core, um2  Rows      Free      Final, estimate  Fill      Result
======  =========  ========  ========  ===============  ========  ============
72%     13,435.4   7,963.4   7,911.4   6,579.6          83.2%     not run
73%     13,248.2   7,776.2   7,723.8   6,579.6          85.2%     passes
74%     13,062.4   7,590.4   7,538.4   6,579.6          87.3%     passes
75%     12,884.1   7,412.0   7,360.3   6,579.6          89.4%     passes
76%     12,706.9   7,234.9   7,185.0   6,579.6          91.6%     passes
77%     12,567.3   7,095.3   7,043.3   6,579.6          93.4%     not run
78%     12,392.4   6,920.4   6,868.4   6,579.6          95.8%     not run
======  =========  ========  ========  ===============  ========  ============

The rows at 72%, 77% and 78% follow from the formula above with 52 um2 of
taps, and those steps were not run with this plan. With the earlier plan,
whose rows were 56.2 um2 fewer, 78% failed the check and the placer
stopped at 77%. The 95% share alone would allow 77%. The stock placer
stops there first (FLW-0024), because its density lower bound counts the
cells with a pin-density allowance of about 13% of their area, and the
flow's ``PLACE_DENSITY_LB_ADDON`` of 0.10 then takes the target density
above 1 once cells and allowance exceed 98% of the free rows, which they
would at 77% (99.2%). The window therefore
ends at 76%. It begins at 73%, the lowest step whose estimated final fill
reaches the 85% of the frozen 82% baseline (6,543.9 of 7,683.9 um2 free).
That baseline's only detailed-route violations came from its abutted
SRAMs, so a lower step is not expected to leave violations in the logic.
The utilization is raised in 1% steps from 73% to 76%.


The freeze rule of the requirements, the first step at which the stock
flow leaves detailed-route violations, is not met in this window
(``runs/router_floorplan.rst`` sections 7 to 10). At 74%, 75% and 76% the
legalization after the stock repair leaves cells unplaced, in the global
route stage at 74% and in the tree stage at 75% and 76%, so the flow
stops before the detailed route. At 73% it completes and the detailed
route ends clean. Three attempts at a step that routes with violations
failed: the ramp itself on the plan with the SRAMs on the M4 tracks,
each port's pins spread over its stretch, and a lower
``PLACE_DENSITY_LB_ADDON``. The router is therefore frozen at 73%, the
highest step that the stock flow completes, and its baseline there has
no detailed-route violation. The bar on violations then asks that the
relieved block stay at zero, and the tool's work at full size is on the
pin-access spots that its map finds, since nothing overflows. This is
known issue 1 of the README.
The reduced set reaches the same limits at lower absolute areas. Its
estimated fill is 86.4% at 73% and 91.7% at 77%, and the placer stops at
78%, so its window is 73% to 77%.

``flow/check_rows.tcl`` applies the 95% rule twice, at the end of the
floorplan stage (``POST_PDN_TCL``) on the cells to be placed and after
detailed placement (``POST_DETAIL_PLACE_TCL``) on the placed cells. It
writes ``2_4_row_fill.rpt`` and ``3_5_row_fill.rpt`` and fails the stage
when the estimate exceeds the limit, so a variant two steps above the
window stops in the floorplan stage, one step above it in the placer.

1.14 Testbench
--------------

``tests/cases/noc_router/tb/run.sh [full|drop|small]`` builds the
testbench with Verilator (``--binary --timing``) in ``build/bench/`` and
runs it. It exits non-zero unless the run prints ``BENCH PASS``. The
testbench models the four neighbour routers and the host, with the router
at node (1, 1) of a 4 by 4 mesh. It instantiates ``noc_router_top``
without parameters and takes its own sizes from ``NOC_ROUTER_REDUCED``, as
the design does, so that it builds unchanged on the RTL and on a netlist of
either size. The drop has no define in the design, so under
``NOC_ROUTER_DROP`` the testbench sets ``MESH_DEPTH`` and ``LOCAL_DEPTH``
on the instance, and a netlist of the drop needs that override left out. ``clk_core`` runs at the period given as ``+period_ns=``
(1.6 ns by default), ``clk_slow`` at 5.2 ns, and ``clk_ni`` drifts
between 2.74 and 3.06 ns. A second run, listed in the design's JSON file,
gives ``+ni_period_ns=2.6 +slow_period_ns=3.2``, so that every clock also
runs steadily at its constrained period. ``BENCH_ARGS`` passes such plus
arguments to ``run.sh``. Sign-off takes the first run as the power
workload.

The checks marked *probe* below read signals inside the design, and are
built only with the define ``NOC_ROUTER_PROBES``, which ``run.sh`` sets
unless ``BENCH_PROBES=0`` is given. Sign-off builds the testbench without
them, which is the only form that runs on a netlist. In that form the
interface reset is aimed by the host port (a beat just taken from the
host, or a message part way out to it), and a message to the node that
has left its sender when a reset comes may be lost, since the testbench
cannot see whether it had already reached the interface.

The neighbours send packets on every VC from the sources that XY routing
brings to each port, to every destination that does not turn back, with
single-flit packets among them. They send only against credits and hold
back credits in random spells. The host sends messages of up to
``MAX_BEATS + 2`` beats to every node, its own included, and takes
delivered beats at random. The run has a phase of traffic, a full drain,
and then an ``rst_ni_n`` pulse aimed at a packet leaving the local input,
an ``rst_core_n`` pulse that switches to the slow mode, another
``rst_ni_n`` pulse aimed at a packet entering the interface, and an
``rst_core_n`` pulse back to the func mode, each in mid-traffic, and a
final drain. No back-pressure spell starts during a drain. The host
offers a message during each interface reset and in the first cycle
after it, and each neighbour sends with the first credit after a core
reset. A spell can hold such a first access back for longer than the
phase, so the next reset waits until it is delivered or lost, for at
most 6,000 router cycles. The testbench asserts ``rst_core_n`` in step
with the router clock, so it can fall on a ``clk_ni`` edge. A host
transfer on that edge takes place before the reset, and its message is
cut as section 1.8 says.

The testbench fails on any of the following:

* a flit on an output against no credit, a head inside a packet, a body
  flit without a head, a wrong route, or a packet whose header, sequence
  number, length or data does not match the message sent;
* a message to the host that is unknown, repeated, delivered after it was
  lost, out of order for its source, or with wrong source, length or data;
* a message that never arrives, unless section 1.8 allows its loss;
* a transfer on a mesh or host port while its domain is in reset, or
  (probe) while the interface is held by the reset control, or a FIFO
  written while full (probe);
* a packet on the local link, in either direction, that starts without
  its head (probe);
* no credit within 20 cycles of a core reset, or a first access after a
  reset that is not delivered before the next reset, unless section 1.8
  allows its loss;
* after each drain, a credit count other than the full buffer size at the
  mesh inputs, and (probe) at the router's five outputs and the
  interface's transmit side;
* (probe) no packet leaving the local input or entering the interface
  when an interface reset is aimed;
* fewer flits and beats moved than 40,000 (full and drop) or 15,000
  (reduced).

The results of the last runs, with ``clk_core`` at 1.6 ns, are given in
the following table. ``make router_bench`` runs the full set and the drop
in both forms at both clock settings, and CI runs the reduced set in both
forms and the drop with probes at the drifting clocks. ``run.sh`` runs a
seed sweep when ``BENCH_SEEDS`` gives the first and last seed (``1-20``),
passing each to Verilator as ``+verilator+seed+``, and ``make
router_bench_seeds`` runs the eight forms of ``make router_bench`` over
``ROUTER_BENCH_SEEDS`` (1 to 20 unless given).

=========  ===========  ========  =======  ======================  ==========
Set        Probes       Clocks    Result   Flits and beats moved   Messages
=========  ===========  ========  =======  ======================  ==========
Full       built        drifting  pass     107,198                 17,249
Full       built        steady    pass     112,656                 18,067
Full       left out     drifting  pass     102,368                 16,495
Full       left out     steady    pass     117,655                 18,850
Drop       built        drifting  pass     125,823                 20,388
Drop       built        steady    pass     129,053                 21,070
Drop       left out     drifting  pass     124,042                 20,066
Drop       left out     steady    pass     129,630                 21,109
Reduced    built        drifting  pass     40,087                  6,309
Reduced    left out     drifting  pass     34,724                  5,507
=========  ===========  ========  =======  ======================  ==========

Every form of the three sets also passed on seeds 1 to 20, the full set
and the drop at both clock settings.

``run.sh`` takes a planted fault as a second argument. ``drop_flit`` makes
the testbench ignore one body flit at an output, and ``extra_credit`` gives
one neighbour a credit it was never granted. Both fail as they must, on
the full set and on the drop.

Directed tests stand beside the testbench in
``tests/cases/noc_router/tb/directed``, one top module ``tb_NAME`` in each
``NAME.sv``, with the device, clocks and link models shared in
``router_env.svh``. ``tests/cases/noc_router/tb/directed/run.sh all --
full`` builds and runs every test on the full set, and ``drop`` or
``small`` after ``--`` selects another set. Single tests are named in
place of ``all``. A test passes only on a line starting ``DIRECTED PASS``
with no ``DIRECTED FAIL``, and a build error or a time-out fails. The
tests are built with the probes, and the router sits at node (1, 1). The
tests of the following table run with ``clk_core`` at 1.6 ns and
``clk_ni`` steady at 2.9 ns, their neighbours send only against credits,
and every flit on an output gets its credit back on the next cycle.

=========================  ==========  ===============================================================
Test                       Sets        Passes when
=========================  ==========  ===============================================================
``dropped_head_number``    all         Message A leaves east for node 11 with number n. Once the head
                                       of message B is formed and before B's first beat is taken, a
                                       reset of ``rst_ni_n`` alone (4 ``clk_ni`` cycles), or in a
                                       second case of ``rst_core_n`` alone (4 router cycles), drops
                                       the head. B, offered again from its first beat, and then
                                       message C leave east numbered n + 1 and n + 2, as they do
                                       without a reset.
``long_message_dest``      all         A host message of ``MAX_BEATS + 1`` beats, offered with
                                       ``host_tx_dest`` 11 on its first beat and 2 on the others,
                                       leaves east as two packets for node 11 numbered 1 and 2,
                                       after a message to node 11 numbered 0 and before one numbered
                                       3, and no packet is addressed to node 2.
``resync_window_hang``     all         Source 9 sends from the south. A reset of ``rst_core_n`` alone
                                       (4 router cycles), and then one of ``rst_ni_n`` alone (4
                                       ``clk_ni`` cycles), loses message e + 1 in the interface with
                                       e held back. After e is delivered, e + 1 + ``WINDOW`` is sent
                                       on VC 1 and e + 2 to e + ``WINDOW`` on VC 0 40 cycles later.
                                       Every message from e + ``WINDOW`` on, including
                                       ``2 * WINDOW`` later ones, is delivered in order, each within
                                       3,000 router cycles.
``vc_stream_rate``         full, drop  40 packets of ``MAX_BEATS + 1`` flits, sent back to back on one
                                       west input VC, leave east with one flit a cycle inside every
                                       packet after the first.
``window_moves_at_front``  all         Source 9 sends from the south, and the arrival of one head is
                                       swept so that it reaches the front register on the ``clk_ni``
                                       edge at which its window moves. The window moves by the start
                                       and finish of a delivery (``WINDOW`` + 1 waits while 0 is held
                                       in the host queue, 40 steps), by a skip of e + 1 after a reset
                                       of ``rst_ni_n`` alone (40 steps), and by the resynchronization
                                       on a single-flit packet k = e + 1, followed by k + ``WINDOW``
                                       or by k + ``WINDOW`` + 1 with a give-up (6 gaps each). Every
                                       message is delivered whole, once and in order within 3,000
                                       router cycles, and e + 1 never after e + 2. The sweep must
                                       land a head on a move in each kind, keep e + 1 in one step and
                                       drop it in another, and give up a number.
=========================  ==========  ===============================================================

The reduced set holds its mesh buffers in flip-flops of two flits, which
cannot cover the credit loop of a link, so ``vc_stream_rate`` stops there
with a failure.

Two more tests sweep short ``rst_ni_n`` pulses at node (1, 1), each case
starting from a reset of both domains, with ``clk_core`` at 1.6 ns and no
edge shared by the two clocks. The pulse falls between router edges, is
held over one or more rising edges of ``clk_ni`` and is released a quarter
``clk_ni`` period after the last of them. The sweeps are given in the
following table.

================================  ================  ============  ==============  =====
Test                              clk_ni / router   Edges held    Fall after      Cases
================================  ================  ============  ==============  =====
``short_ni_reset_local_input``    0.55 to 0.8       1 to 3        0 to 3 cycles   432
``short_ni_reset_local_output``   0.9 to 1.15       1 or 2        0 to 4 cycles   576
================================  ================  ============  ==============  =====

``short_ni_reset_local_input`` fills the local input with host messages
of 1 to ``MAX_BEATS`` beats to other nodes while the mesh outputs are short
of credits, aims the pulse at the first host flit to leave once they are
granted, and then starves and drains the outputs again. It fails if a host
packet leaves a mesh output other than whole and as the interface sent it,
if a message taken after the pulse never leaves, or (probe) if the
interface holds more credits for a local-input VC than its depth, or the VC
more flits. ``short_ni_reset_local_output`` aims the pulse at the head of a
``MAX_BEATS`` message from node (1, 2), counted from the router edge that
takes it, and then sends short messages from nodes (1, 2) and (0, 1) within
the window. It fails if a message reaches the host with a beat missing or
out of place, if a message is lost beyond what section 1.8 allows, or
(probe) if ``u_fifo_to_ni`` is written while full, if the interface takes a
packet without its head, or if the local output ends with other than
``LOCAL_CREDITS`` credits.

``tests/cases/noc_router/rdc/run.sh [full|small|drop|examples]`` checks the
RTL for reset-domain crossings. Yosys (``read_slang``) elaborates and
flattens it with the behavioural clock mux and the SRAM macros as black
boxes, and ``rdc.py`` reads the result in single-bit cells. The rule is as
follows.

1. Each primary reset is asserted alone, with the other high or low. The
   asynchronous controls of every flop are evaluated through the reset
   logic, flops included, with every state that the event does not force
   taken as free. A flop is reset by the event if some state has its
   control inactive before and active after, and held in reset if its
   control is active after.
2. A combinational path from a flop with an asynchronous control to the
   data, enable or synchronous reset of another such flop is a crossing if
   an event resets the source while the capturing flop is not held in
   reset. Every clock is taken to run.
3. A capturing flop whose data input is the source's output, and whose
   output drives only data inputs of flops on its clock, is a synchronizer
   and is exempt. Its output may reach them through a synchronous clear or
   set, which passes it on or forces a constant, but through no gate that
   mixes in other data. Synchronizers of several bits are listed
   apart, since a reset can move several bits of a Gray bus at once.
4. A path is isolated, and exempt, if a flop of the capturing clock, on
   which the source's reset logic depends and which the event does not
   reset, holds one value in every state of a crossing. That value was
   then set before the source could be reset, and with it the capturing
   flop's next state must not depend on the source in a three-valued
   evaluation.

Flops without an asynchronous reset are counted but not checked as
capturing flops. The check fails on any crossing and prints each one with
the events that cause it. ``examples`` runs it on the hand-made designs
of the following table, with the shared source of ``examples/lib``. Each
``bad_`` design must fail and each ``good_`` design must pass.

===================  ========================================================================
Design               Content
===================  ========================================================================
``bad_queue``        a kept queue loaded from a stage that ``rst_core_n`` clears
``good_queue``       the same queue, which sees ``rst_core_n`` through a synchronizer
                     and a flop that isolates a drain register
``bad_sync_load``    a second synchronizer flop that loads a running register while the
                     link is down
``bad_sync_tap``     a first synchronizer flop that also drives a compare beside its
                     cleared second flop
``good_sync_clear``  a Gray count and a reset level synchronized by the router's
                     ``sync_2ff``, whose clear is driven for the count and tied off for
                     the level
===================  ========================================================================

1.15 Release run
----------------

``make router_release ROUTER_FREEZE=N`` runs the router from synthesis to
its global route at utilization N, and from that database three runs side
by side: the stock baseline, the forced no-edit run and the relief run,
which relieves, replays, continues the stock flow and proves its edits
(``congrelief verify``). Their detailed routes run at once within the
route budget of section 1.17. Each final
database is signed off in a fresh process (``--only timing,layout,logic,decks``)
into ``build/signoff/release_baseline``, ``release_noedit`` and
``release_relief``, the thresholds of the tool are derived from the
baseline, and ``flow/judge_bars.py`` judges the requirements' bars from the
three sign-off reports and the relief run's global-route log.
With the look-ahead on, the relief run starts once the baseline's final
stage has ended, and its initial look-ahead takes every stage from the
baseline, whose stamps it equals, with their recorded run time as T_LA
(4,928 s at 73% in ``runs/router_release3.rst``). ``relief_run.cfg``
therefore sets 200 minutes, two early candidates and no feedback round,
and keeps 30 minutes of trials (``trial_min``) whatever T_LA the machine
records.
``RELIEF_ARGS="-lookahead 0"`` in the environment leaves the relief run's
look-aheads out, and ``RELIEF_CFG=relief_run_nola.cfg`` then holds the run
to the specification's default limit of 120 minutes. A relief run that reports open
spots and no trial, with candidates left untried by its time guard
(``time_stopped`` above 0), ends the release target with status 1 as a
failure to relieve, whatever the bars give, because the block it hands
back is the baseline itself. The thresholds step
fails on a baseline without detailed-route violations, since the
pin-access pair cannot be set there, and the bars are judged all the
same. The log's first line
names the commit, the ``RELIEF_CFG``, ``RELIEF_ARGS`` and ``NUM_CORES``
given. The bars are given in the
following table.

=============================  =================================================
Bar                            Met when
=============================  =================================================
Detailed-route violations      the relieved block's ``router_violations`` is 0
Global-route overflow          the total overflow on the last congestion report
                               of the relief run's global-route stage is 0
Setup WNS and TNS, SS          in each mode, no worse than the baseline's by more
                               than the noise
Hold WNS and TNS, FF           in each mode, no worse than the baseline's by more
                               than the noise
Legal placement                sign-off's placement check passes
Cell area                      at most 3% above the baseline's
Logic equivalence              sign-off's equiv check passes
No other class grown           no failing item of any other check that passes
                               on the baseline, and no failing item whose count
                               is higher than on the baseline
=============================  =================================================

The noise of a figure is the size of its difference, either way, between
the no-edit run and the baseline, taken as the smaller over the two modes,
as in the budgets of the specification (section 8.2). The placement,
equivalence, slack and routing-rule items that the bars above judge are
left out of the last row. The decks (``drc`` and ``lvs`` of the streamed
layout) are among the other classes, so a deck item that fails on the
relieved block and passes on the baseline, or whose count grows, fails the
last row, and a baseline or relieved report without both decks leaves the
bars undecided. On ASAP7 the ``drc`` item judges only the rules that stock
blocks do not break, and its markers in the other rules are not compared.
The slow and fast sign-off corners are ``SS`` and ``FF`` unless the script
is given others (``--slow-corner``, ``--fast-corner``), and the modes are
those of the baseline's setup items at the slow corner. TNS is the sum that sign-off gives for the
missed endpoints, and zero when none is missed. Figures are compared to
1e-6 ns, below the last digit that sign-off prints. A report, check, item
or log line that the script cannot read, a check that did not run, and a
failing item on both runs without a count to compare leave the bars
undecided, and the script exits with 1 as it does on a missed bar.

1.16 Netlist drop floorplan
---------------------------

The drop keeps the full set's sources, pins and floorplan rules
(sections 1.11 to 1.13). Its eight mesh banks are ``fakeram_256x64``,
16.72 um wide and 42.00 um tall, and its two reorder banks stay
``fakeram7_128x64``. The core is sized from ``A`` = 13,054.8 um2
(6,714.6 um2 of cells and 6,340.2 um2 of SRAM), 35% more than the full
set's. In this section C is the channel, w the banks' width, h the mesh
banks' height and r the reorder banks' height (21.60 um).

The full set's arrangement does not hold these banks. Its west and east
columns put bank 0 at 2C + h and bank 1 at Y - C - h, so the two banks
of a column clear each other only while Y >= 3C + 3h = 134.91 um, and
their pocket reaches the minimum below only while Y >= 3C + 3h + 4 um +
34.88 um = 173.79 um. The drop's core is 134.46 um tall at 72% and
129.06 um at 78%, so both columns overlap at every step from 72% up, by
4.47 um at 76% once the places are rounded to rows
(``tests/unit/floorplan_pockets.test``). A core 173.79 um square holds
30,203 um2, which is 43% utilization, and the final cells would then fill
about a third of the rows, where the stock flow cannot be expected to
leave violations.

The drop's own arrangement gives ports W and E the four corners, one bank
in each, so that each port's pins stand between its two banks as in the
full set. Port N flanks its pins with its two banks side by side at the
top edge, each a channel from the corner bank beside it. Port S stacks
its banks on the south edge as far east of the south-west corner bank as
the W pocket is tall, so that its pocket runs from that bank's halo and
is as wide as the W pocket. The interface stacks its banks against the
south-east corner bank, and the host pins stand between the two stacks.
The places are given in the following table as the lower-left corner
from the core origin. Coordinates are rounded as in section 1.11, except
that the top row of banks stands exactly one channel below the core's
top edge. A mesh bank is not a whole number of rows tall, so rounded
down to a row that gap would grow past the reach of the edge channels'
row cut and leave four rows walled in above the banks.

==============  ====  ================  =========  ======  ======================================
Unit            Bank  x                 y          Orient  Pin edge faces
==============  ====  ================  =========  ======  ======================================
input W (3)     0     C                 C          MY      the core
input W (3)     1     C                 Y - C - h  MY      the channel to bank N 1
input N (0)     0     X - 2C - 2w       Y - C - h  R0      port N's pins
input N (0)     1     2C + w            Y - C - h  MY      port N's pins
input E (1)     0     X - C - w         C          R0      the channel to the interface's banks
input E (1)     1     X - C - w         Y - C - h  R0      the channel to bank N 0
input S (2)     0     Y - C - 2h + w    C          R0      port S's pins
input S (2)     1     Y - C - 2h + w    2C + h     R0      the core
interface       0     X - 2C - 2w       2C + r     R0      the host pins
interface       1     X - 2C - 2w       C          R0      the host pins
==============  ====  ================  =========  ======  ======================================

``flow/floorplan_plan_drop.tcl`` computes these places, and
``flow/macro_place.tcl`` and ``flow/io_constraints.tcl`` serve the drop
unchanged. Port S's stack stands over the middle of the south edge and
reaches 89.94 um up, between the two N banks, whose lower edges lie 4 to
9 um lower in the window, so no channel lies between the stack and
either of them.

The channel rule of section 1.12 gives the drop the full set's width. A
``fakeram_256x64`` has 139 signal pins, one address bit more than a
``fakeram7_128x64``, and 139 / 47.28 = 2.94 um rounds up to 11 rows,
2.97 um. The channels and their buses are given in the following table.

==============================  ==========  ========================================
Channel                         Direction   Bus
==============================  ==========  ========================================
bank W 1 to bank N 1            vertical    the 139 pins of W 1
bank N 0 to bank E 1            vertical    the 139 pins of E 1
interface banks to bank E 0     vertical    the 139 pins of E 0
bank S 0 to bank S 1            horizontal  none, both pin edges face west
interface bank 1 to bank 0      horizontal  none, both pin edges face west
12 strips to the core edges     both        none, their rows are cut
==============================  ==========  ========================================

``place_macro`` moves a bank up onto the M4 tracks, which narrows only
the horizontal gaps, to no less than 2.92 um. None of them carries a
bank's bus, since every pin edge faces west or east, so the vertical
channels keep 2.97 um for their 2.94 um buses.

The pockets are given in the following table, for the rows between the
halos, from the floorplan check's report at 75% to 77% (X equals Y to
within 0.3 um).

=======================  ============================  =================
Pocket                   Width                         75% to 77%, um
=======================  ============================  =================
W and E                  Y - 2C - 2h - 4 um            37.85 to 35.93
S                        the W pocket                  37.87 to 35.98
N                        X - 4C - 4w - 4 um            49.05 to 47.32
host                     2h - C - 4w - 4 um            10.17 to 10.33
=======================  ============================  =================

The minimum pocket of a mesh port is 34.88 um, the W and E pockets of the
full set at 76%, the narrowest that the stock flow ran. Its clock-tree
repair filled them to 94.9% and 94.4% and left every cell placed
(``runs/router_floorplan.rst`` section 6). The drop's ports carry the
same 142 link pins and the same 64 data bits into each bank, so the same
minimum holds. The host pocket is held to its pin span (6.7 um) as in
section 1.11. The W, E and S pockets reach the minimum at Y = 2C + 2h +
4 um + 34.88 um = 128.82 um, so 78% (129.06 um) is the last step whose
pockets are wide enough.

The SRAMs, their halo rings, the channels and the cut strips take
8,871.9 um2 of rows at every step from 72% to 80%: 6,340.2 um2 of SRAM,
1,044.2 um2 that ``flow/macro_place.tcl`` cuts in 12 strips to the core
edges (the halo's share along those edges included), and 1,487.5 um2 of
the other halo rings and the channels. The rows left are therefore

    rows(u) = core(u) - 8,871.9 um2 (drop)

and taps and end caps hold another 60 to 66 um2 of them. The final cell
area is estimated as in section 1.13, from the 6,817.0 um2 of cells to
place with the router's measured growth ``g`` = 0.0644, at 7,256.0 um2.
The figures of the drop's floorplans are given in the following table
(``runs/router_drop.rst`` section 2). The second column is the
utilization that ORFS reports once the floorplan stage has repaired the
netlist and placed the SRAMs.

======  =====  =========  ========  ========  =====  ========  ===========================
u       ORFS   Core, um2  Rows      Free      Fill   Pocket W  Result
======  =====  =========  ========  ========  =====  ========  ===========================
72%     73%    18,094.0   9,222.1   9,156.6   79.2%  40.54     passes
73%     74%    17,826.2   8,954.3   8,889.4   81.6%  39.44     passes
74%     75%    17,596.3   8,724.4   8,662.2   83.8%  38.62     passes
75%     76%    17,374.9   8,503.0   8,441.2   86.0%  37.85     passes
76%     77%    17,119.6   8,247.7   8,186.4   88.6%  36.75     passes
77%     78%    16,901.3   8,029.4   7,968.5   91.1%  35.93     passes
78%     79%    16,684.4   7,812.4   7,751.9   93.6%  35.12     passes
79%     80%    16,475.8   7,603.8   7,543.8   96.2%  34.30     fails, pockets W, E, S
80%     81%    16,268.5   7,396.6   7,336.6   98.9%  33.53     fails, pockets W, E, S
======  =====  =========  ========  ========  =====  ========  ===========================

At 79% and 80% the floorplan check stopped the stage before the row
check, so their free rows and fill follow from the formula with 60 um2 of
taps. The window begins at 75%, the lowest step whose estimated final
fill reaches 85%, as for the full set. The 95% share and the pocket
minimum would both allow 78%, but the placer's density lower bound, the
cells with their pin-density allowance of about 13% (7,703 um2), is
99.4% of the free rows there and 96.7% at 77%, and above 98% the
flow's ``PLACE_DENSITY_LB_ADDON`` takes the target density past 1
(section 1.13). The window therefore ends at 77%, and the ramp runs
75%, 76% and 77% in 1% steps, with 78% run to see where the placer
stops. At placement the placer's lower bound came out at 0.92, 0.95 and
0.97 from 75% to 77%, every step placed without a violation and none
overflowed, and at 78% the placer stopped with FLW-0024
(``runs/router_drop.rst`` section 3).

``flow/check_floorplan.tcl`` runs at the end of the drop's floorplan
stage (``POST_PDN_TCL``) and then sources the row check of section 1.13.
It fails the stage when two macros overlap, or when an edge holds fewer
stretches of at least ``POCKET_MIN_WIDTH`` (34.88 um) than
``POCKET_EDGES`` asks (one on every edge for the drop). A macro shadows
an edge where no row lies between them, over its length and halo and on
to the corner where it shadows the other edge too, and a stretch is a
part of the edge that no shadow covers. The check names no block, takes
its rule from the two variables and writes ``2_4_floorplan_check.rpt``.
``place_macro`` refuses a macro that overlaps one placed before it
(MPL-0041), so in the router's flow an overlap already stops the stage in
``macro_place.tcl``, and the check catches one that any other placement
leaves. ``tests/unit/floorplan_pockets.test`` builds router floorplans from
the kit's LEF files. The check fails on the full set's arrangement with
the drop's banks (banks 0 and 1 of ports W and E overlap by 4.47 um at
76%) and on the drop's arrangement at 80% (pockets of 33.53 um), and
passes on the drop's at 76% and on the full set's own at 73%. The full
set's flow keeps ``check_rows.tcl`` alone, so that its built stages keep
their stamps.

The drop is a design of its own for the flow, ``noc_router_drop``, built
in ``build/noc_router_drop``. Its ``flow/noc_router_drop/config.mk`` takes
the full set's settings from ``flow/noc_router.mk`` and sets the drop's
``VERILOG_TOP_PARAMS``, SRAMs, plan and check, so that no file or
variable that the full set's stages read changes. ``make router_drop_groute
VARIANT=dNN FLOW_ARGS="ROUTER_UTILIZATION=NN"`` runs a step through the
global route at placement, ``make router_drop`` goes on to the final
stage, and the relief, no-edit and threshold targets are those of the
full set under the prefix ``router_drop``, with the full set's relief
configuration. Every target resumes by stage.

1.17 Release targets, resume and route budget
---------------------------------------------

Every block that a release names has a release target, ``make
BLOCK_release`` with its frozen value, which runs ``flow/release.sh BLOCK
FREEZE`` through the steps of section 1.15 in the same order and with the
same log lines. The blocks are given in the following table. The variant
is the letters followed by the frozen value, and the frozen value is
passed to the flow as the variable named.

=============  ==========================  ===================  ============  =========  ==================  ====================
Block          Frozen value                Design               Platform      Variant    Flow variable       Relief configuration
=============  ==========================  ===================  ============  =========  ==================  ====================
router         ``ROUTER_FREEZE=N``         ``noc_router``       asap7         ``uN``     ROUTER_UTILIZATION  ``flow/noc_router``
router_drop    ``DROP_FREEZE=N``           ``noc_router_drop``  asap7         ``dN``     ROUTER_UTILIZATION  ``flow/noc_router``
scratchpad     ``SCRATCHPAD_FREEZE=N``     ``spm_top``          ihp-sg13g2    ``rowsN``  SPM_LOGIC_ROWS      ``flow/spm_top``
=============  ==========================  ===================  ============  =========  ==================  ====================

The drop takes the full set's relief configurations as they stand.

The sign-off of each block is given in the following table. The corners
are those at which ``flow/judge_bars.py`` reads the setup and hold bars.

===============  ===================================  =========================================  ===================================
Block            Configuration                        Checks (``--only``)                        Slow and fast corners
===============  ===================================  =========================================  ===================================
router           ``signoff/noc_router.toml``          timing, layout, logic, decks               ``SS``, ``FF``
router_drop      ``signoff/noc_router_drop.toml``     timing, layout, size, equiv, structure,    ``SS``, ``FF``
                                                      crossings, frozen, decks
scratchpad       ``signoff/spm_top.toml``             timing, layout, logic, decks               ``slow_1p08V_125C``,
                                                                                                 ``fast_1p32V_m40C``
===============  ===================================  =========================================  ===================================

The drop's checks are the logic group without ``rtl``, because sign-off
elaborates the design file's RTL at the full set's parameters and cannot
set the drop's, so that check would compare the drop's netlist with the
full set. The bars do not read it. ``signoff/noc_router_drop.toml`` names
both bank macros, ``fakeram_256x64`` and ``fakeram7_128x64``, with their
models. The router keeps its folders, ``build/release/uN`` for the logs
and ``build/signoff/release_baseline``, ``_noedit`` and ``_relief`` for
sign-off. The other blocks use ``build/NAME/VARIANT`` and
``build/signoff/NAME_baseline`` and so on, where NAME is
``router_drop_release`` or ``scratchpad_release``. An unknown block, or a
frozen value that is not a whole number, stops the script with its usage
line and status 2 before anything runs.

The scratchpad's ``flow/spm_top/relief_run.cfg`` leaves the thresholds,
budgets, caps and look-ahead settings at the tool's defaults. Its
pin-access pair, channel width and guard band are set from its frozen
baseline (``make scratchpad_thresholds``) and entered there before the
tool is judged on the block. Until then the relief report lists the pair
as provisional.

A release target may not fit one session, so a second start resumes from
``build/`` in the same checkout. Each step of the release runs again, and
each part of it that ended on the same inputs is found up to date and not
done again. The parts are given in the following table.

==================  ===================================================================================
Part                Done again unless
==================  ===================================================================================
stages              the stage's stamp equals its inputs (``flow/stage.py``); under the release the
                    no-edit run's stages resume from the no-edit variant's own stamps
                    (``NOEDIT_FORCE=``), which only its own runs write
configuration       never: the RTL JSON files and ``relief.cfg`` are written again at every start,
                    in seconds to minutes
tool run            its stamp ``build/DESIGN/stamps/VARIANT/relieve`` holds the same inputs and
                    outputs
replays             the stamp ``stamps/VARIANT_relief/replay`` of the relief list, or
                    ``stamps/VARIANT_noedit/replay`` of the no-edit list, holds the same inputs and
                    output
verify              ``LOGS/verify.stamp`` holds the same inputs
sign-off            ``LOGS/signoff_RUN.stamp`` holds the same inputs and report, and the report is
                    finished
thresholds, bars    never: the thresholds, the relief check and the bars run again, in seconds to
                    minutes
==================  ===================================================================================

LOGS is the release's log folder, ``build/release/uN`` for the router.

A stamped part is judged by ``flow/step_stamp.py``. Its stamp holds a
line ``inputs DIGEST`` and a line ``output PATH DIGEST`` for each output,
each digest being SHA-256. The inputs' digest is taken over the part's
settings as text, in the order given, then the contents of every file
that each file pattern matches, in sorted order, every file under each
folder given, and every existing file that a given configuration names by
an absolute path. A part is up to date when its stamp exists, the inputs'
digest equals the stamp's, the outputs are exactly the stamped ones, each
exists with its stamped digest, and, for sign-off, the report is
finished. Otherwise the stamp is removed before the part starts, and it
is written again only after the part has ended with status 0 and left
every output. A part that stops midway, fails or leaves an output
missing is therefore never taken as finished. A part whose inputs cannot
all be read runs unstamped, and ends with status 2 if its command passed.
The inputs of each part are given in the following table.

=============  ==========================================================================================
Part           Inputs
=============  ==========================================================================================
tool run       the variant's ``3_6_groute.odb`` and ``.sdc``, every ``*.cfg`` and ``relief_*.tcl`` beside
               them, its ``groute`` stage stamp, the files that ``relief.cfg`` names by absolute path
               (Liberty, SDC, layer RC and the look-ahead script), ``bin/``, ``src/``, ``flow/*.tcl``,
               ``flow/*.mk``, ``flow/stage.py``, the design's ``flow/DESIGN/`` and the settings
               ``RELIEF_CFG``, ``RELIEF_ARGS``, ``FLOW_ARGS`` and ``BASELINE``; outputs
               ``relief/report.json`` and ``relief/changes.tcl``
replay         ``3_6_groute.odb``, the change list, ``relief.cfg`` and the files it names, ``bin/`` and
               ``src/``, and for the relief list ``RELIEF_CFG``; output ``3_8_replayed.odb``
verify         ``3_6_groute.odb``, ``relief.cfg`` and the files it names, ``relief/changes.tcl``,
               ``bin/`` and ``src/``
sign-off       the block's configuration, every ``signoff/*.toml``, ``signoff/pending``, every
               ``designs/*.json``, and the checks, variant and final variant as text; output
               ``report.json``
=============  ==========================================================================================

A sign-off report is finished when ``report.json`` reads as JSON, holds
at least one check and no check whose status is ``error``, and every input
that sign-off recorded in it still has the recorded SHA-256. Sign-off
writes the report last and empties its folder first, so a sign-off that
stopped leaves none. A report with a check that did not run is handed to
the bars as before, which leave them undecided, and is not stamped, so
the next start signs off again. A report that another release wrote into
the same folder differs from the stamped one and is signed off again.

The release log says where it resumed. A start that finds the log
folder's list of starts prints the following line after its first one,
with each earlier start's UTC time::

    release: resumed in LOGS, begun before at TIME, TIME

A step that passes with parts found up to date adds the following line::

    release: STEP resumed, up to date in build/: PART, PART

It names the stages that ``flow/stage.py`` and the parts that
``flow/step_stamp.py`` reported up to date, in the order of the step's
log. A stamped step of the release script that is up to date prints the
following line in place of its started and passed lines::

    release: STEP up to date, made TIME

A first start prints none of these, so its log is that of section 1.15.
The relief run waits for the baseline step of its own start to pass, not
for a final stamp that an earlier start left.

Detailed routes run at once within a route budget of 40 GB, taken as
40,960 MB of the peak resident memory that ``/usr/bin/time`` reports
divided by 1,024. ``flow/stage.py`` gives each detailed route an expected
peak, the latest peak above 0 MB that a finished detailed route recorded
in ``stamps/*/stages.txt`` of the run's work folder or of a work folder
that it reuses stages from (``--reuse``). A stage taken or reused from
another run records no peak. The routes of the machine are admitted in
the order in which they asked. The first route waiting starts when no
route runs, or when it and every running route have an expected peak and
their sum stays below 40,960 MB. Every later route waits behind it, even
one that would fit. A route with no expected peak therefore runs alone.
The script polls once a second and prints one of the following lines
before the route runs, and the waiting line again whenever its reason
changes::

    stage.py: DESIGN/VARIANT droute expects a peak of N MB, as the route of VARIANT measured at TIME
    stage.py: DESIGN/VARIANT droute has no measured peak, so it runs alone
    stage.py: DESIGN/VARIANT droute waits for the detailed routes running elsewhere: REASON (LOCK)

The reasons are given in the following table.

=========================================  ===========================================================================
When                                       Reason
=========================================  ===========================================================================
an earlier route is waiting                ``ROUTE came first``
a running route has no expected peak       ``ROUTE has no measured peak and runs alone``
this route has none, and another runs      ``it has no measured peak and runs alone``
the sum would reach 40,960 MB              ``N running routes expect X MB, and Y MB more reaches the budget of
                                           40960 MB``
an earlier stage script holds the lock     ``a route of an older stage script holds the lock``
=========================================  ===========================================================================

The routes share two files in the temporary folder (``TMPDIR``). The
ledger ``congrelief-detailed-route.ledger`` holds one JSON object for
each route waiting or running, with its process number and start time,
its design and variant, its expected peak (null when none), its state
(``waiting`` or ``running``) and the time it asked. It is edited under an
exclusive lock of its own, and an entry whose process has ended, or whose
number now belongs to a later process, is dropped at every reading. A
running route holds ``congrelief-detailed-route.lock`` shared. An earlier
stage script holds that file exclusive for its whole route, so no route
starts while it runs, and it starts only when every running route has
ended. A route that ends, fails or is stopped by a signal that Python
handles removes its own entry. One killed outright leaves its entry
until the next reading finds its process gone.


2. Scratchpad
=============

2.1 Function
------------

The scratchpad test block is a 16 KiB memory of sixteen banks behind a
four-port crossbar, with SECDED ECC on every word. It is built in the
second release and is specified here so that the tool's method can be
checked against it from the start. It is written as parameterized
SystemVerilog in ``tests/cases/scratchpad/rtl`` with top module
``spm_top``, for IHP SG13G2.

Each port reads or writes one 32-bit word per request. A write stores the
word with seven check bits of an extended Hamming code, and a read returns
the word with any single-bit error corrected and flags for a corrected and
an uncorrectable error. Writes get no response. The ports run on the port
clock and the banks on the bank clock. Each port crosses into the bank
domain through an asynchronous request FIFO and back through an
asynchronous response FIFO.

A request address is a word address. Its four low bits select the bank
and the upper eight the row, so consecutive words fall in consecutive
banks. Each port's requests reach the banks in the order they were
accepted, and its read responses return in that order. A read after a
write to the same word on one port returns the written data. Each bank has
a round-robin arbiter, and ports that reach one bank in the same bank
cycle are served in turn, starting after the port served last. A read and
a write of one word from two ports in the same cycle therefore take the
arbiter's order, and the read returns the old data when it is served
first.

On the bank side every path that spans the logic band starts and ends at a
register, so that no bank-clock path crosses the band more than once in a
cycle (section 2.8). Each request FIFO keeps a word until the word is
granted. A second read pointer of the FIFO fetches the bank of each word,
one-hot, into a head queue of three entries (``spm_head_tag``) against
credits that the queue returns. The head queues hold nothing else, so
they can stand among the arbiters, and the loop from a queue's head
through the arbiters and back holds no FIFO storage and no word. Each
bank's arbiter chooses among the four heads that name its bank, and the
grant pops the chosen head and is registered beside the arbiter. In the
same cycle the FIFO's oldest word, with its check bits from the SECDED
encoder, is registered by ``spm_issue``, and the two registers drive the
bank's request crossbar in the next cycle, in which the FIFO frees the
word. A read's data is registered at its bank and again after the
response crossbar, ahead of the decoder.

A credit spends at least one bank cycle in each of three places before it
admits the next word: the head queue, the queue's returned-credit register
and the fetch pointer's counter. Three entries therefore let each port issue
one request in every bank cycle, and two would allow two in three. The
stages of an uncontested read are given in the following table, counted in
bank clock edges from the cycle in which the bank side first sees the
request in its FIFO.

====  ==========================================  ===================================
Edge  Register or storage written                 Unit
====  ==========================================  ===================================
1     head queue bank                             ``spm_head_tag``
2     grant and issued word                       ``spm_rr_arbiter``, ``spm_issue``
3     macro inputs                                ``spm_bank``
4     macro access                                RM_IHPSG13_1P_256x48_c2_bm_bist
5     read data and its tag                       ``spm_bank``
6     response register                           ``spm_rsp_xbar``
7     response FIFO storage                       ``spm_async_fifo``
====  ==========================================  ===================================

2.2 Ports
---------

The ports of ``spm_top`` are listed in the following table. Port buses are
packed with port 0 in the lowest bits. ``AW`` and ``DW`` are given in
section 2.3.

======================  =====  ==========  =========  ==========================================
Port                    Dir    Width       Clock      Function
======================  =====  ==========  =========  ==========================================
``clk_port``            in     1           own        port clock in the func mode
``clk_slow``            in     1           own        port clock in the slow mode
``clk_bank``            in     1           own        bank clock
``slow_mode``           in     1           static     selects ``clk_slow`` for the port logic
``rst_port_n``          in     1           async      port-domain reset, active low
``rst_bank_n``          in     1           async      bank-domain reset, active low
``bank_ready``          out    1           port       bank domain out of reset and reachable
``req_valid``           in     4           port       request offered
``req_ready``           out    4           port       request taken
``req_write``           in     4           port       1 for a write, 0 for a read
``req_addr``            in     4*AW        port       word address
``req_wdata``           in     4*DW        port       write data
``rsp_valid``           out    4           port       read data present, for one cycle
``rsp_rdata``           out    4*DW        port       read data, corrected
``rsp_corrected``       out    4           port       a single-bit error was corrected
``rsp_uncorrectable``   out    4           port       a double-bit error was found, data not
                                                      corrected
======================  =====  ==========  =========  ==========================================

A transfer takes place on a port clock edge at which both ``req_valid``
and ``req_ready`` are high. ``rsp_valid`` has no ready, because a port
takes a read only while it has room for the response. ``req_ready`` is low
while the request FIFO is full, while a read would exceed ``RSP_DEPTH``
reads outstanding on the port, and while the port is closed by a reset
(section 2.6). It does not depend on ``req_write``, so a write also waits
while ``RSP_DEPTH`` reads are outstanding. A read counts as outstanding
until the port clock edge that raises its ``rsp_valid``. A port holds
``req_valid`` and its request until the transfer.

2.3 Parameters
--------------

The parameters of ``spm_top`` are listed in the following table.

===============  =======  ===============================================================
Parameter        Default  Meaning
===============  =======  ===============================================================
``PORTS``        4        ports, fixed by the crossbar
``BANKS``        16       banks, one SRAM macro each
``DW``           32       data bits of a word
``CW``           39       stored bits of a word: data, six Hamming bits and one parity bit
``AW``           12       word address bits, four for the bank and eight for the row
``REQ_DEPTH``    16       request FIFO entries for each port
``RSP_DEPTH``    8        response FIFO entries for each port, and the most reads a port
                          may have outstanding
===============  =======  ===============================================================

The cell count by unit is given in the following table, as the RTL
checks' synthesis maps each unit with its hierarchy kept
(``tests/cases/scratchpad/rtl_checks``, ``sg13g2_stdcell``, ABC's default
script). The flat synthesis of the stock flow, whose delay script and
buffers make it about twice as large, gives 43,461 cells
(``runs/scratchpad_pipeline.rst``).

===============================================  =====  ================
Unit                                             Count  Cells
===============================================  =====  ================
Request FIFO, 16 entries of 45 bits              4      7,850
Response FIFO, 8 entries of 34 bits              4      2,700
Head queue, credits and issue register           4      1,300
SECDED encoder                                   4      300
Request crossbar and bank arbiter                16     2,950
Bank input and output registers                  16     1,700
Response crossbar and register                   4      2,000
SECDED decoder                                   4      750
Pointers, synchronizers and control                     1,200
Total after synthesis                                   20,750
===============================================  =====  ================

With the buffers and repair of the stock flow the block comes to about
25,000 cells.

2.4 Banks
---------

Each bank is one RM_IHPSG13_1P_256x48_c2_bm_bist macro of 256 words of
48 bits, 596.48 um wide and 118.78 um tall. All 266 of its signal pins are
on Metal2 along its bottom edge, from x = 3.3 um to x = 592.9 um, and its
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are on Metal4. The
sixteen macros take 1.13 mm2. They are placed with the pin edge facing
the logic (R0 or MY with the logic below, R180 or MX with it above).

The macro pins are driven as follows. A word's 39 stored bits use
``A_DIN[38:0]`` and ``A_DOUT[38:0]``, and ``A_BM[38:0]`` is high on a
write. Bits 31 to 0 hold the data, bits 37 to 32 the Hamming bits and bit
38 the parity bit, which makes the word's parity even. Data bit k takes
the k-th Hamming position from 3 up that is not a power of two, and
Hamming bit i covers the data bits whose position has bit i set. ``A_DIN[47:39]`` and ``A_BM[47:39]`` are tied low, and
``A_DOUT[47:39]`` is left open. A read drives ``A_MEN`` and ``A_REN``
high, a write ``A_MEN`` and ``A_WEN``, and write-through is never used.
``A_BIST_EN`` and every other BIST input are tied low, and ``A_DLY`` is
tied high as the macro's datasheet recommends.

The macro's clock-to-output delay is 5.32 ns at the slow corner, so each
bank's read data is captured in a register before the crossbar. The bank
clock's period cannot be shorter than that delay plus the register's setup
time. Of the registers that drive the macro's inputs only the enables
have a reset, and it is synchronous, so an asynchronous reset never changes
a macro input between clock edges. The address, data and mask registers
have none and take zeros from the crossbar when idle, so a reset edge can
cancel an access but never redirect it. The enables and the registered
grants take the bank reset alone, so an access granted before a port reset
still reaches its macro, as its arbiter has already moved on. The tag that
carries a read's data to the response crossbar takes either reset from the
macro's input stage on, so that read's data is dropped. Every register of
the bank domain is reset synchronously by the synchronized bank reset, so
a reset acts at the first bank clock edge after its assertion, while the
port side's asynchronous clear closes the ports at once.

``rsp_corrected`` is set for a single error in any of the 39 stored bits,
check and parity bits included. ``rsp_uncorrectable`` is set for a word
of even parity with a nonzero syndrome, or of odd parity with a syndrome
that names no position, and the data bits then pass as read. A response is
registered at the port, and ``rsp_rdata`` and the flags are zero while
``rsp_valid`` is low. The response FIFO is written without a full check,
because a port takes a read only while fewer than ``RSP_DEPTH`` are
outstanding. A read of a word not written since power-up returns undefined
data and flags.

The slow corner uses the slow_1p08V_125C views of the standard cells and
the macro. The fast corner uses fast_1p32V_m40C for the standard cells and
the macro's fast_1p32V_m55C view, the kit's nearest, since it has no
view of the macro at -40 C.

2.5 Clocks and modes
--------------------

The block has two clocks, given in the following table.

=============  ===============================  =============================================
Clock          Func mode / slow mode            Drives
=============  ===============================  =============================================
port clock     ``clk_port`` / ``clk_slow``      port logic, the port sides of the FIFOs
bank clock     ``clk_bank`` / ``clk_bank``      head queues, encoders, arbiters, crossbars,
                                                decoders, bank registers, macros, the bank
                                                sides of the FIFOs
=============  ===============================  =============================================

The port clock passes through a clock multiplexer built from library
cells, kept through synthesis so that both clock arcs stay visible to
timing. ``slow_mode`` is static and may change only while ``rst_port_n``
is asserted. Each mode has its own SDC, which sets ``slow_mode`` by case
analysis. Both clock periods are set near the block's limit in the stock
flow and are recorded in the baseline run record. No port is on a divided
clock.

The two clocks are asynchronous. Only the FIFOs' Gray-coded pointers and
the reset and ready synchronizers cross between them. A pointer is sampled
safely only while the skew between its bits stays under one period of the
launching clock, so the pointer registers, with the binary top bit that
synthesis merges into each, have a maximum data-path delay of the smaller
period of the mode (6.0 ns in the func mode and 10.0 ns in the slow mode
at the periods of section 2.12). The response FIFOs' read pointers do not
cross, because the read credits keep a slot free for every read in flight
and the write side has no full flag. The synchronizers have a maximum delay of
one period of the receiving clock. The storage ``mem`` of each FIFO is
written in one domain and read through a multiplexer in the other, with a
maximum delay of one period of the reading clock.

2.6 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released by a two-flop synchronizer on two edges of its own clock. Each
reset also reaches the other domain through a synchronizer of the same
kind, where it holds that domain's side of every crossing FIFO in reset.
A FIFO therefore never has one side running while the other restarts
empty. The effect of a reset of each domain alone is given in the
following table.

=========================  ===============================  ===============================
Part                       Port reset alone                 Bank reset alone
=========================  ===============================  ===============================
``req_ready``              low in all four ports            low in all four ports
``rsp_valid``              low                              low
``bank_ready``             low                              low
Request FIFOs and head     both sides cleared, requests     both sides cleared, requests
queues                     not yet granted dropped          not yet granted dropped
Response FIFOs             both sides cleared               both sides cleared
Outstanding-read counts    cleared                          cleared
Granted requests           writes complete, read data       the write granted at the
                           dropped at the bank              asserting edge is done fully
                                                            or not at all
Arbiters                   keep running                     restart by serving the lowest
                                                            requesting port first
Bank contents              kept                             kept, the macros have no reset
=========================  ===============================  ===============================

No port accepts a transfer while the logic behind it is in reset.
``req_ready`` falls at the assertion of either reset, through the
asynchronous clear of the port-side synchronizers, and rises only once
both sides of every crossing FIFO and the bank logic are out of reset.
After a port reset the port side waits for the bank side's release, seen
through a synchronizer. After a bank reset ``bank_ready`` and
``req_ready`` rise together. A port first sees them high at the third
port clock edge after the bank logic leaves reset. A write accepted before a reset and still in flight may or
may not reach its bank, and every other word keeps its last written value.
A grant made at the first bank clock edge after a port reset asserts, the
edge at which the head queues clear, is carried out like any other.
A request offered in the first port cycle with ``req_ready`` high is
taken.

Each reset is held asserted for at least four edges of the bank clock, in
either mode. The port side needs no edge of the port clock, because every
port-domain register, the synchronizers included, clears asynchronously at
the assertion. The bank side clears at bank clock edges. At the first edge
after a port reset asserts, the head queues, the bank sides of the FIFOs
and the read tags clear, while the arbiters, which take the bank reset
alone, still register a grant from the heads they held. The macro enables
take that grant at the second edge and the macro carries it out at the
third. A bank reset clears the arbiters and the enables at the first edge,
and its last access reaches a macro at that edge. One more edge is added to
the port reset's three because the assertion reaches the bank registers
through the synchronizers' clear, asynchronously to the bank clock, and can
arrive too late for the first edge to act on it. Held this long, every
access granted before either reset has reached its macro or been dropped
before the release, and the bank sides of the FIFOs are empty before the
port side leaves reset and samples their pointers. A shorter reset still
clears the bank side, since the synchronizers hold their outputs low for
two bank edges after the release. A write granted before it can then land
after the release. The response FIFOs' write pointers then clear at the
bank edge that releases the bank side, and their synchronizers, if they
resolve a port edge later than the one of ``bank_ready``, show a response
that was never written.

The scratchpad testbench tests each reset alone, asserted in the middle of
traffic on all four ports, and offers an access in the first cycle after
each reset ends. It holds each reset for 6 to 18 port cycles, or one in
four for 2, and in every case until at least the first port clock edge
after the fourth bank edge, so that the shortest reset allowed is met as
the clocks drift.

2.7 Tracing
-----------

Three pairs of modules sit in series between registers. On the read path
the SECDED decoder ``spm_secded_dec`` stands between the response
crossbar's register and the write port of the response FIFO. On the
request path the read multiplexer of the request FIFO feeds the SECDED
encoder ahead of the issue register, and the FIFO's fetch multiplexer
feeds the bank decoder of the head queue (``spm_head_tag``). Tracing by
connectivity can find both modules of a pair as candidates for a cell on
such a path and then reports the cell as inferred with the two. The
crossbars stand alone: ``spm_req_xbar`` between the issue and grant
registers and the bank's input registers, where only the enables add
logic of ``spm_bank``, and ``spm_rsp_xbar`` between the bank's read data
register and its own. The scratchpad's tracing score counts a tie as right
when its candidates include the module that the hierarchical synthesis
gives.

2.8 Floorplan
-------------

The sixteen banks stand in four rows of four, two rows below one logic
band and two above it, and every pin edge faces the band. The rows next
to the band are the inner rows. An outer row stands flush with its core
edge, behind an inner row, with a horizontal channel between the two, and
its banks reach the band through the vertical channels between the inner
row's banks and between those banks and the core edges. Each outer bank
stands directly behind an inner bank. The band holds every standard cell
and spans the whole core width. The banks' places are given in the
following table as the lower-left corner from the core origin. X and Y are
the core's width and height, w and h the bank's (596.48 um by 118.78 um),
E and I the edge and inner channel widths and H the horizontal channel of
section 2.9, and S the stack rows of section 2.10.

=========  ==================  =====================  ======  ==================
Banks      Row                 y                      Orient  Pin edge
=========  ==================  =====================  ======  ==================
0 to 3     lower outer         0                      MX      up, to the channel
4 to 7     lower inner         (S - 1) x 3.78 - h     MX      up, to the band
8 to 11    upper inner         Y - (S - 1) x 3.78     R0      down, to the band
12 to 15   upper outer         Y - h                  R0      down, to the channel
=========  ==================  =====================  ======  ==================

Bank k stands in column k mod 4. Column 0 starts at x = E, and each next
column one bank and one inner channel further on, each rounded up to the
site grid (0.48 um), so that no channel is narrower than its width. The
bank's pins lie on its bottom edge in R0, so R0 keeps the pin edge down
and MX turns it up. MX and R0 keep bit 0 at the left end of every bank.

The rows are kept only in the band. ``flow/spm_top/macro_place.tcl``
(``MACRO_PLACEMENT_TCL``) places the banks FIRM and removes every row
outside the band, so no channel and no gap between outer banks holds a
cell. The rows halo (``MACRO_ROWS_HALO_X`` and ``_Y``, 2 um) is applied by
``flow/spm_top/tapcell.tcl`` (``TAPCELL_TCL``), since the kit's own script
cuts the rows with no halo. The inner banks' pin edges lie on the row
grid, so the halo takes the whole row in front of each of them, 3.78 um.
The bank's signal pins are not on a common pitch (their centers take
every offset on the 0.48 um grid), so no place puts them all on the
Metal2 tracks, and the banks stay on the site and row grid.

Every pin stands on the west or east edge within the band's height, on
Metal3, one track apart (``PLACE_PINS_ARGS``), as the following table
shows (``flow/spm_top/io_constraints.tcl``). Each port's inputs and its
outputs form one group each, in bit order.

==================  =======================================================
Edge, part          Pins
==================  =======================================================
west, lower half    port 0
west, upper half    port 1
west                ``clk_port``, ``clk_slow``, ``slow_mode``,
                    ``rst_port_n``, ``bank_ready``
east, lower half    port 2
east, upper half    port 3
east                ``clk_bank``, ``rst_bank_n``
==================  =======================================================

The core's origin is (17.76, 18.90) um, on the cells' pin grid (0.48 um
across the rows, 0.42 um along them) and on the row grid, and the die
adds the same margin on the far sides. The margin holds the kit's supply
ring, which takes 16.5 um.

2.9 Channel width
-----------------

The channels follow the rule of section 1.12 on IHP SG13G2. A channel is
sized for the pins that its buses serve, one track along the channel for
each pin, on the layers that run in the channel's direction, at the
capacity that the global router grants after its layer adjustment
(section 2.13). The router counts capacity in GCells 7.20 um square (15
tracks of 0.48 um), and it rounds each GCell's adjusted track count down.
The tracks are the flow's (0.48 um for the vertical layers and 0.42 um
for the horizontal ones), and no supply wire runs on Metal2 to Metal5
inside a channel, since the bank grid's Metal5 stripes end at the banks'
edges. The capacities are given in the following table.

======  ==========  =========  =============  ==========  ===========
Layer   Direction   Pitch, um  Tracks/GCell   Adjustment  Tracks left
======  ==========  =========  =============  ==========  ===========
Metal2  vertical    0.48       15             0.65        5
Metal3  horizontal  0.42       17             0.50        8
Metal4  vertical    0.48       15             0.15        12
Metal5  horizontal  0.42       17             0.15        14
======  ==========  =========  =============  ==========  ===========

A whole GCell in a vertical channel therefore carries 17 tracks (2.361 per
um), and one in a horizontal channel 22 (3.056 per um). A GCell that
straddles a bank edge keeps only the tracks beside the bank, less those
within the bank's spacing, so only whole GCells are counted. The GCell
grid starts at the die's origin, so its phase against a channel is
arbitrary, and a channel that needs N whole GCells is made (N + 1) x 7.20
um wide. The router gives no layer any capacity over a bank, Metal5
included, since it extends the bank's Metal4 obstructions to the top
routing layer and those of Metal3 to Metal2, so every route goes around
the banks.

Of a bank's 266 signal pins, 257 carry a net: the 39 data inputs, the 39
bit-mask inputs, the 39 read-data outputs, 8 address inputs and
``A_CLK``, ``A_MEN``, ``A_WEN`` and ``A_REN`` (129), and 128 tied inputs
(``A_DIN[47:39]``, ``A_BM[47:39]``, ``A_DLY`` and every BIST input). The
nine unused read-data outputs are open. The flow gives every tied pin its
own tie cell (``repair_tie_fanout``), and a channel holds no rows, so the
tie cells of an outer bank stand in the band and each tied pin is a net
through a channel like the others. The bit-mask inputs share one net in
the RTL, which the flow buffers at the fanout limit of 8, and they are
counted as pins all the same. Each pin leaves for the nearer of the two
vertical channels beside its bank. The 26 address and control pins lie
around the middle (298.24 um), between x = 282.3 um and 314.5 um, and
each half takes those on its side. The left half then holds 135 pins (80
functional and 55 tied) and the right half 122 (49 and 73), in R0 and MX
alike. The channels, their buses and widths
are given in the following table.

=======================  =======================================  ====  ======  ===========
Channel                  Buses                                    Pins  GCells  Width
=======================  =======================================  ====  ======  ===========
inner (3 in each stack)  right half of the outer bank on its      257   16      122.40 um
                         left, left half of the one on its right                (255 sites)
edge (2 in each stack)   the near half of the corner outer bank   135   8       64.80 um
                         (135 on the west, 122 on the east)                     (135 sites)
horizontal (1 in each    at any cross-section one half bank       135   7       57.60 um
stack)                   heading for its vertical channel
=======================  =======================================  ====  ======  ===========

The vertical channels are whole sites. The horizontal channel lies
between an outer bank flush with the core edge and an inner bank whose
pin edge stands on the row grid, so it is the smallest gap of at least
57.60 um that puts that edge on a row boundary. 79 rows (298.62 um) hold
the two banks and 61.06 um between them. The rounding of each column to
the site grid widens the inner channels to 122.56 um and the east edge
channel to 64.96 um. The widths are set as ``SPM_CHANNEL_EDGE``,
``SPM_CHANNEL_INNER`` and ``SPM_CHANNEL_STACK`` in
``flow/spm_top/config.mk``, and the placement script stops if a column
does not fit the core or the stack rows leave a narrower channel. Every
width is far above the halo (2 um), so no bank stands in another's halo.

The core width follows from the banks and channels:

    X = 2 x 64.80 + 4 x 596.48 + 3 x 122.40 = 2,882.72 um,

which the columns' rounding raises to 2,883.20 um and the core's site
grid to 2,883.36 um (6,007 sites). It is set as
``SPM_CORE_WIDTH`` and stays the same at every step of the ramp.

2.10 Rows and utilization window
--------------------------------

The core height is Y = (2S + n) x 3.78 um, where each stack takes S = 80
rows (79 for its two banks and channel and one for the halo row in front
of the inner bank) and the band n rows (``SPM_STACK_ROWS`` and
``SPM_LOGIC_ROWS``). The stacks take the same area at every step, as the
following table shows for both stacks together.

=======================================================  =============
Part                                                     Area, um2
=======================================================  =============
Banks, 16 x 596.48 x 118.78                              1,133,598.3
Horizontal channels, 2 x 61.06 x 2,883.36                  352,115.9
Vertical channels and gaps between outer banks,
4 x (64.80 + 64.96 + 3 x 122.56) x 118.78                  236,343.7
Halo rows, 2 x 3.78 x 2,883.36                              21,798.2
Total, 160 rows of 10,899.10 um2                         1,743,856.1
=======================================================  =============

The rows left for the cells are the band's, n x 10,899.10 um2, since the
kit has no tap or end-cap cells. Each stack also keeps ``SPM_CHANNEL_CELL_ROWS`` (4) rows
in its channel, in front of the outer banks' pin edges, for the buffers
and diodes at those pins, since an outer bank's read data pin allows 64 fF
and its band lies 0.4 mm or more of wire away. These rows get grid rails,
are taken off for global placement, so that the logic stays in the band,
and are put back before placement repair (``flow/spm_top/macro_place.tcl``,
``post_pdn.tcl`` and ``pre_resize.tcl``). The floorplan check below counts
the band's rows only, and the check after detailed placement counts all
rows. ORFS's own figure of utilization is the
cell and bank area over the core area, and it is recorded for every step
as ORFS reports it.

The final cell area is estimated as the area of the cells to place, or of
the placed cells after placement, times 1 + g. The growth g is the kit's
20% (``BLOCK_AREA_GROWTH``) until the first full run of the block gives
its own figure, and the window is then checked again with it. The
estimate must not exceed 95% of the rows (``BLOCK_ROW_FILL``), so the
band needs

    n >= A (1 + g) / (0.95 x 10,899.10 um2)

rows for A um2 of cells. The ramp takes the band's rows down from the
first step, each step the largest n whose estimated fill reaches the next
target, the targets two points apart. One row of the band is 10,899.10
um2, 0.6 to 1.1 points of fill in the window, so a step removes two or
three rows. The window runs from an estimated fill of 70% up to the last
step within 95%, and the ramp rises through it until the stock flow leaves
detailed-route violations. If the first step already leaves them, or stops
in the route stage's global route, steps below 70% are added at the same
spacing. The steps and their figures are given in section 2.14, with the
run that measured A.

``flow/check_rows.tcl`` applies the rule at the end of the floorplan stage
(``POST_PDN_TCL``) and after detailed placement (``POST_DETAIL_PLACE_TCL``),
as on the router, and fails a step above the window. It also fails the
floorplan if any two macros overlap.

2.11 Supply grid
----------------

The core grid is the kit's, Metal1 rails along the rows and TopMetal1
and TopMetal2 straps 2.2 um wide every 75.6 um, with a ring on the two top
metals in the core margin (``flow/spm_top/pdn.tcl``). It does not reach a
bank, whose supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run
upright on Metal4 over the whole height, ``VDD!`` on the 38.8 um nearest
the pin edge and ``VDDARRAY!`` on the remaining 73.3 um. A macro grid
puts Metal5 stripes 2.0 um wide over every bank, a VDD and a VSS stripe
every 20 um from 5 um, connects them to the Metal4 pins below and to the
TopMetal1 straps above. Both VDD pins then meet at least two VDD stripes
in either vertical orientation. Both bank supplies join VDD and
``VSS!`` joins VSS. The stripes take 20% of the Metal5 tracks over the
banks and none in the channels.

2.12 Clock periods
------------------

The bank clock's period must cover the bank's clock-to-output delay at
the slow corner and the setup of the register that captures the read
data. In the slow view of the bank, ``A_DOUT`` rises 5.3248 ns and falls
5.2093 ns after ``A_CLK`` at a clock slew of 0.1072 ns and a load of
10 fF, the table point nearest one register input and a short wire, and
the rise reaches the register with a slew of 0.0816 ns. The register is
``sg13g2_dfrbpq_1``, whose setup for a rising input at that slew and the
same clock slew is 0.1986 ns at the slow corner. The bare limit is

    5.3248 + 0.1986 = 5.523 ns,

and with the constraints' 5% late derate on the bank's delay and the setup
uncertainty of 0.10 ns it is

    1.05 x 5.3248 + 0.1986 + 0.10 = 5.890 ns.

This floor is not the bank clock's limit. At the first placement
(``runs/scratchpad_floorplan.rst``), with the clocks at 4.0 ns and
6.0 ns, the worst bank path took 9.48 ns and the worst port path 5.43 ns
with placement parasitics. The bank path is the arbitration loop, from a
request FIFO's read pointer through its head word to the arbiters of all
sixteen banks and back through the pop to the pointer, which spans the
band's 2.8 mm twice. The worst port path runs from a write-data input
through the encoder to the request FIFO's storage, with its input budget
of 40%. The clocks are therefore set at 6.0 ns for the port clock, 10.0 ns
for the bank clock and 12.0 ns for the slow clock, twice the port clock's
as on the router, and are brought nearer the limit from the stock flow's
later runs, as section 2.5 requires. With the clocks first set, the
clock tree stage's repair on a trial placement (77.6%) moved the worst
slack by nothing in 1,600 iterations over its 5,715 failing endpoints,
which is the slowness that a period far below the limit brings.

The request and response paths of section 2.1 were then built so that no
bank-clock path crosses the band more than once in a cycle, and the
encoder moved to the bank side. A band of 112 rows on the narrower core of
the earlier channel widths, placed with the same clocks
(``runs/scratchpad_pipeline.rst``), gives the worst paths in the following
table with placement parasitics. A period is the path's delay plus its
register's setup and the uncertainty of 0.10 ns, and for the port clock
the input budget takes 40% of the period.

=====  ========================================  ========  ========  =========
Clock  Worst path                                Delay     Setup     Period
=====  ========================================  ========  ========  =========
bank   credit return to the issue register,      7.97 ns   0.21 ns   8.28 ns
       through the FIFO's read multiplexer and
       the encoder
bank   macro read data to its register           7.03 ns   0.52 ns   7.65 ns
port   ``req_valid`` to the request FIFO's       3.21 ns   0.24 ns   5.92 ns
       storage, after the 2.40 ns budget
=====  ========================================  ========  ========  =========

The bank path was 8.82 ns (9.11 ns of period) and the port path 4.03 ns
after its budget (7.23 ns) at the first placement. The macro's read path
takes 7.03 ns against 5.59 ns at the floor's table point, because an outer
bank's read data crosses its channel to a register in the band, and the
bank clock's worst path now lies within 0.6 ns of it. The clocks stay as
set until the stock flow's later runs, with the repair that a tighter
period brings, show where they can be brought.

The constraints are in ``tests/cases/scratchpad/sdc``, one file
for each mode, arranged by clock and interface, with the derates of the
router (5% early and late on cells and nets) and port budgets of 40% of
the port clock's period on both sides.

2.13 Kit settings
-----------------

The settings that the flow needs on IHP SG13G2 are given in the following
table. They were set at the first placement, the five rows before
``Bank input drivers`` after the sign-off of 116 rows
(``runs/scratchpad_ramp.rst`` section 10), the bank input drivers after
that of r120s and the bank output loads after that of r120t (section 14).

========================  ========================  ====================================================
Setting                   Value                     Reason
========================  ========================  ====================================================
Track grid                0.48 um across and 0.42   the kit's tracks (0.42 um for Metal2 and Metal4,
(``MAKE_TRACKS``)         um along the rows on      0.48 um for Metal1, Metal3 and Metal5) miss the
                          Metal1 to Metal5          cells' pins, which stand on this grid
Layer adjustment          0.65 Metal2, 0.50         crowded Metal2 slows the detailed router most on
(``FASTROUTE_TCL``)       Metal3, 0.15 Metal4 and   this kit, and sign-off's notes on the kit give these
                          Metal5                    values as under half the route time of a flat 0.2
``CTS_CLUSTER_SIZE``      8                         the Liberty fanout limit of 8 holds for the tree's
                                                    leaves too
``CTS_BUF_DISTANCE``      100 um                    the root needs buffering on a 2.8 mm core
``ABC_AREA``              1                         the kit's default script gives slow logic, and this
                                                    one maps for delay
``REMOVE_ABC_BUFFERS``    0 (stock)                 1 replaces the floorplan stage's timing repair with
                                                    plain buffer removal, and every stock repair stays
                                                    on. The repair's unbuffer move takes out the ABC
                                                    buffers on failing paths
``SYNTH_HDL_FRONTEND``    slang                     the default front end refuses the RTL's package
                                                    functions
Bank timing views         the PDK's                 the platform's copies give the read data's
                                                    capacitance limit in farads, which stops
                                                    ``repair_design`` (RSZ-0169)
``FILL_CELLS``            ``sg13g2_fill_1``,        decap cells break the Metal1 spacing next to some
                          ``sg13g2_fill_2``         cells
``HOLD_SLACK_MARGIN``     0.03 ns                   sign-off's notes on the kit give this margin as
                                                    leaving no hold miss at sign-off
Layer parasitics          fitted,                   the platform's Metal5 capacitance is 41% of the
                          ``flow/spm_top/``         kit's extraction, so detoured nets were estimated at
                          ``layer_rc.tcl``          half their load
``CAP_MARGIN``,           20%                       sign-off scales the extracted capacitance by 1.12 at
``SLEW_MARGIN``                                     the slow corner
Route stage repair        again after the last      the stage repairs before its incremental routes and
                          reroute,                  antenna repair, which detour nets
                          ``flow/spm_top/``
                          ``post_grt.tcl``
Its hold margin           0.08 ns                   the flow does not time the slow mode
Tree stage hooks          ``flow/spm_top/``         each bank is clocked one buffer stage ahead of the
                          ``pre_cts.tcl`` and       registers for its 0.961 ns hold time, a register far
                          ``post_cts.tcl``          from its tree buffer moves to a near leaf, and
                                                    ``clk_slow``'s input buffer takes the root buffer's
                                                    cell
Bank input drivers        sized to an estimated     the banks' inputs take dense bundles, whose
                          slew of 0.428 ns          extracted slew came out up to 1.34 times the
                          between that stage's      estimate against the SRAM's 0.5952 ns limit at the
                          two repairs               slow corner
Bank output loads         a buffer at the pin       the outputs take the same bundles, whose extracted
                          over 42.9 fF estimated,   load came out up to 1.48 times the estimate against
                          before the input sizing   the SRAM's 64 fF limit
``A_DLY``                 tied high in the RTL      the bank's datasheet asks for it, and its model
                                                    ignores the pin
========================  ========================  ====================================================

Every stock repair step runs with its stock settings, as on the router.
No ``TNS_END_PERCENT`` below 100, negative slack margin or ``SKIP_*``
flag that leaves out a repair is used. ``SKIP_CTS_REPAIR_TIMING`` moves
the clock tree stage's repair into ``POST_CTS_TCL``, after the
constraints are read again with the tree built, as the port budgets
require, and the repair runs there.

2.14 Ramp steps
---------------

The cells to place at the end of the floorplan stage take A = 717,078.1
um2 (ties, ABC buffers and the floorplan stage's repair included), the
same at every step, since the stage sees no placement
(``runs/scratchpad_pipeline.rst``). With the kit's growth the final
estimate is 860,493.7 um2, and the band needs at least 83.11 rows, so 84.
The steps are given in the following table. ORFS's utilization is the cell
and bank area at the floorplan (1,850,676 um2) over the core, as its
floorplan report gives it.

====  ==========  ===========  ================  ===========  ===========
Step  Band rows   Core height  Band rows, um2    Fill, est.   ORFS util.
====  ==========  ===========  ================  ===========  ===========
1     112         1,028.16 um  1,220,699.3       70.5%        62.4%
2     109         1,016.82 um  1,188,002.0       72.4%        63.1%
3     106         1,005.48 um  1,155,304.7       74.5%        63.8%
4     103         994.14 um    1,122,607.4       76.7%        64.6%
5     101         986.58 um    1,100,809.2       78.2%        65.1%
6     98          975.24 um    1,068,111.9       80.6%        65.8%
7     96          967.68 um    1,046,313.7       82.2%        66.3%
8     93          956.34 um    1,013,616.4       84.9%        67.1%
9     91          948.78 um    991,818.2         86.8%        67.6%
10    89          941.22 um    970,020.0         88.7%        68.2%
11    87          933.66 um    948,221.8         90.7%        68.7%
12    85          926.10 um    926,423.6         92.9%        69.3%
13    84          922.32 um    915,524.5         94.0%        69.6%
====  ==========  ===========  ================  ===========  ===========

Step 1 stops in the route stage's global route with an overflow of 123
tracks, 101 of them in the middle of the band, where the crossbar's buses
cross it and the GCell columns under the TopMetal1 straps are full
(``runs/scratchpad_ramp.rst``). The tracks across the band's middle grow
with its rows, so the ramp starts below the window at the same spacing,
with 116 rows (core height 1,043.28 um, 1,264,295.7 um2 of rows, an
estimated fill of 68.1% and an ORFS utilization of 61.5%), whose route
stage's global route is clean.

A step is run as ``make scratchpad_groute VARIANT=NAME
FLOW_ARGS=SPM_LOGIC_ROWS=N``. Step 13 passes the floorplan check by
9,254.5 um2, and at 83 rows the estimate is 95.1%, which the check stops.
A placement of 112 band rows on the narrower core of the earlier channel
widths came out with 5.8% less cell area than the floorplan stage had
(675,363.2 um2), so the check after placement is not expected to stop a
step that the floorplan check passes. The window is checked again with the
block's own growth once its first full run gives it. The first ramp steps
(``runs/scratchpad_floorplan.rst``) ran on the netlist before the request
and response paths took their registers, whose cells took A = 696,597.1
um2 and put step 1 at 112 rows of the narrower core.
