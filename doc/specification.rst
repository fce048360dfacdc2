Specification of the ordered channel bridge
===========================================

The ordered channel bridge (``ocb``) is the receiving half of the
compute-to-I/O path of a chiplet GPU. One instance takes the four die-to-die
links of one compute chiplet, stores each link's headers and data in
two-clock SRAMs, and issues the requests onto one fabric port in epoch order,
up to one request and its line per core cycle. The block is built flat in
ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks. The core
clock and the four link clocks run at 1.0 GHz, and the block holds 20 SRAM
macros and about 47,000 cells.

The ports, the registers and every rule that can be seen at them are given
in "Interface of the ordered channel bridge". This document describes the
design behind them, its floorplan and clocking, and derives the sizes and
margins that it rests on. Every figure below is an estimate of the plan.
None has been measured yet.

Design
------

Each link has an ingress unit on its own clock (``lclkN``). It takes one
128-bit flit per cycle, frames the stream into requests, writes headers and
data into the link's queues and returns credits. The queues are two-clock
macros, written on ``lclkN`` and read on ``clk_core``, so the payload crosses
the clock boundary inside the macros and only the queue pointers are
synchronized. On the core side a stage unit per link reads its queues,
stages the line of each write into line buffers and presents the line of the
head request. The merge holds the head header of every link, decides which
links may issue in the current epoch, grants one of them per cycle and
drives the fabric port. The register unit is the AHB-Lite slave. It sends
each link's enable and credit limits into the link domain by a full
handshake, and collects the link's drop count on the way back.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Function
     - Cells (estimate)
   * - ``ocb_link_ingress``
     - ``gen_link[N].u_ingress``
     - ``lclkN``
     - Flit input register, framing and drop decisions, queue writes, Gray
       write pointers, credits, ``linkN_up`` and its quiet time, the link
       half of the clearing and of the configuration handshake
     - 2,500 each
   * - ``ocb_stage``
     - ``gen_link[N].u_stage``
     - ``clk_core``
     - Core half of the clearing, write pointer synchronizers, header read
       pointer and read address, data read pointer, staging into
       ``LINE_BUFFERS`` line buffers, byte enables, line of the head request
     - 5,000 each
   * - ``ocb_merge``
     - ``u_merge``
     - ``clk_core``
     - Head registers, epoch state and epoch check, round-robin arbiter,
       gather, output and skid registers
     - 12,000
   * - ``ocb_regs``
     - ``u_regs``
     - ``clk_core``
     - AHB-Lite slave, registers and counters, source side of the four
       configuration handshakes
     - 4,000
   * - Wrappers
     - see below
     -
     - Macros, synchronizers, reset synchronizers, clock gates, handshakes
     - 1,000

The total is about 47,000 cells with about 9,000 flip-flops. The count of the
first synthesis replaces this estimate, and ``LINE_BUFFERS`` is then set
within 2 to 3 to come nearest the planned 48,000 cells. The package
``ocb_pkg`` holds ``LINE_BUFFERS`` and the header field positions.

The hierarchy below is fixed, because the flow and the sign-off
configuration find the macros, synchronizers and port registers by these
names.

::

   ocb
     u_regs                        ocb_regs
     u_merge                       ocb_merge
     gen_link[N].u_ingress         ocb_link_ingress  (contains u_rst_sync, ocb_reset_sync)
     gen_link[N].u_stage           ocb_stage
     gen_link[N].u_cfg_hs          ocb_handshake
     gen_link[N].u_hdr_ram         ocb_sram_2clk     (contains u_macro, fakeregfile_128x64)
     gen_link[N].gen_bank[B].gen_half[H].u_data_ram
                                   ocb_sram_2clk     (contains u_macro, fakeregfile_128x64)

Wrappers
~~~~~~~~

Macros, clock gates and synchronizers are used only through these wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Used for
     - Contract
   * - ``ocb_sram_2clk``
     - Every queue macro
     - One ``fakeregfile_128x64`` (``u_macro``) with a write port (``wclk``,
       ``wen``, ``waddr``, ``wdata``) and a read port (``rclk``, ``ren``,
       ``raddr``, ``rdata``). The write mask is tied to all ones. At a rising
       ``rclk`` with ``ren`` high the read data takes the addressed word, and
       with ``ren`` low it holds.
   * - ``ocb_sync2``
     - Gray pointers and single-bit levels
     - Two flip-flops without reset (``stage1_q``, ``stage2_n_q``),
       ``WIDTH`` bits wide. The second stage holds the inverse, so that with
       the kit's flip-flops, whose only output is inverted, the first stage
       drives the second with no gate between them.
   * - ``ocb_reset_sync``
     - ``lrstN_n`` in each ingress
     - Asserts asynchronously and releases through two flip-flops on
       ``lclkN``, the second holding the inverse as in ``ocb_sync2``. With
       ``test_mode`` high ``arst_n`` passes straight through. These are the only flip-flops with an asynchronous reset.
   * - ``ocb_clock_gate``
     - Line buffers, head, output and skid registers
     - The kit cell ``ICGx1_ASAP7_75t_R`` (``u_icg``). Registers on ``gclk``
       load when ``enable`` was high at the rising edge. ``test_enable`` is
       ``scan_en``.
   * - ``ocb_handshake``
     - Configuration of each link
     - Four-phase request and acknowledge, each crossing through an
       ``ocb_sync2``. The forward data register is held while the request is
       high and the back data register while the acknowledge is high. Each
       side idles while its reset is low, and rounds repeat continuously
       while both sides are out of reset.

Flits and headers
~~~~~~~~~~~~~~~~~

The flit and header layout is given in the interface, section Flits and
headers. The link carries no flit type, so the ingress frames the stream
from the header's kind and byte count alone. A posted write or flag is
followed by one data flit for each 16-byte chunk that it touches, and a read
or a marker by none. The header is stored and issued unchanged, so the
fabric sees the tag in bits 15:8 as the sender wrote it.

Queues and memories
-------------------

All 20 macros are ``fakeregfile_128x64``: two clocks, 128 words of 64 bits,
8.36 x 33.6 um, pins on one long edge on M4 and obstructions on M1 to M4
only. Every write port runs on the link's ``lclkN`` and every read port on
``clk_core``. The kit's model of this macro has the wrong ports, so the
project has its own model behind ``ocb_sram_2clk``, which is not synthesized.

.. list-table::
   :header-rows: 1

   * - Queue of a link
     - Macros
     - Organisation
     - Pointer
   * - Header
     - 1 (``u_hdr_ram``)
     - 128 headers of 64 bits
     - 8 bits, 7 and a wrap bit
   * - Data
     - 4 (``u_data_ram``)
     - 256 entries of 128 bits in 64 line slots of four entries
     - 7 bits in slots, 6 and a wrap bit

Chunk c of the line in slot s is data entry 4s + c. The entry lies in bank
``entry[0]`` (bank 0 holds the even entries, bank 1 the odd ones) at word
``entry[7:1]``, and half H of the bank holds bits 64H+63 to 64H of it. A
data flit is written into both halves of one bank in one cycle. Staging
reads a slot in two reads of 256 bits, word 2s (chunks 0 and 1) and then
word 2s+1 (chunks 2 and 3), each from both banks at once.

The ingress publishes its header and data write pointers in Gray code from
``lclkN`` registers. It advances them together once the header and all data
flits of a request are written, so that a header visible to the core side
always has its line. A read or a marker advances only the header pointer.

The stage synchronizes the two write pointers separately, and they can
arrive one cycle apart. The stage therefore reads a line slot only when the
synchronized data pointer covers it, and never infers the slot from the
header pointer. It reads any entry only after the synchronized write pointer
covers it, with ``ren`` low otherwise, so a read never meets a write of the
same entry.

A header entry is freed as soon as it has been read, because the read data
of the macro and then the head register hold it from that cycle on. A line
slot is freed with the second of its two reads, whose data reaches the line
buffer at the next edge. The stage
publishes both read pointers in Gray code, and every Gray pointer changes by
at most one bit per cycle.

Credits and linkN_up
--------------------

For each queue the ingress keeps one count, the credits that the sender
holds (granted and not yet used) plus the entries in use. In every ``lclkN``
cycle while ``linkN_up`` is high it grants one header credit if the header
count is below ``LIMITn.HDR``, and one data credit if the data count is below
``LIMITn.DATA``, both as last delivered by the configuration handshake. A
grant adds one to the count and an entry freed by the core side, seen as a
step of the synchronized read pointer, takes one off. A request that uses
its credits leaves the count as it is, so it is in use from the edge at which
its header is taken. The write pointers advance only after its last data
flit, and counting from them would grant one credit too many while a request
is still being received. A request that is dropped after using its credits
takes them off again.

While ``linkN_up`` is low the count is loaded from the write pointer less
the synchronized read pointer. Queued entries therefore count against the
limit, so a link that is enabled again while it still holds requests is
granted only the free space. When ``linkN_up`` falls, the credits held drop
to zero at both ends.

``linkN_up`` is a register. It rises only when the link side is active, the
enable has been delivered by two consecutive handshake rounds, and
``linkN_up`` has been low for 512 ``lclkN`` cycles, counted from its fall or
from the end of the link's clear. The second round ensures that the core
side already holds the acknowledged enable when the sender's first marker
can arrive. It falls
at once when either of the first two conditions goes. While it is low every
flit is ignored.

A flag in the ingress is set when ``linkN_up`` rises and cleared by the
first marker accepted. While it is set, every other request is dropped
whole.

Epoch merge
-----------

The merge issues every request of an epoch, from all links, before any
request of a later epoch. It keeps each link in order and serves the links
of one epoch round-robin. The rules as seen at the ports are in the
interface, section Ordering. This section gives the state and the decisions
that implement them.

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Meaning
   * - ``current``
     - 8
     - Epoch being issued
   * - ``epoch_valid``
     - 1
     - ``current`` has been taken from a marker since the core reset
   * - number of link N
     - 8
     - Epoch of the last marker that link N passed
   * - numbered flag of link N
     - 1
     - Link N has passed a marker since its core side became active
   * - await flag of link N
     - 1
     - Link N was enabled, or became active, and has not yet passed a marker

Two numbers are compared modulo 256. A number is ahead of another when their
difference is 1 to 127, and behind when it is 128 to 255. The merge applies
the following rules in every core cycle.

#. A link is in the epoch check while it is enabled (acknowledged enable set
   and core side active) or its queue holds a request (head register valid,
   or synchronized write pointer different from the read pointer). A link in
   reset has an empty queue on the core side and an acknowledged enable of
   0, so it leaves the check and never stops the other links.
#. The await flag is set when the acknowledged enable rises and when the
   core side becomes active. It is cleared by the link's next marker.
#. When the await flag is set, the merge records the link's write count as
   the core side sees it. Headers up to that count were queued before the
   enable rose, were sent under the stored number, and are judged by it.
#. A link is finished with the current epoch when it is out of the check,
   or when it is numbered, its number is ahead of ``current``, and it is not
   waiting with no header from before the enable left (await flag set and
   every recorded header gone). A waiting link is then unfinished whatever
   its stored number, also while its new marker is queued behind the head,
   so a stale number never lets an epoch pass it.
#. A marker at the head is taken in the cycle in which it gets there,
   without a grant slot. If an epoch is valid and the marker is behind
   ``current``, it is a protocol error. The marker is dropped and counted in
   ``EPOCH_ERRORS``, and the link keeps its number. Otherwise the link takes
   the marker's number, its numbered flag is set and its await flag cleared.
#. With no valid epoch, every marker that reaches a head is taken without
   the behind check. Once every link in the check is numbered and is not
   waiting with no header from before the enable left (as in rule 4),
   ``current`` is set to the earliest of their numbers (the one that no
   other is behind) and ``epoch_valid`` rises. A link that was enabled again
   with requests queued thus counts with its stored number, and its old
   requests issue before its new marker reaches the head.
   Markers wait one cycle after that while their flags are formed against
   the new epoch. The first marker to arrive is not always the earliest,
   because links come up at different times and the sender can open an
   epoch in between.
#. A request at the head is eligible when ``epoch_valid`` is high, its link
   is numbered, the link's number equals ``current`` and, for a write or a flag, its line is staged.
   A read needs no line.
#. ``current`` advances by one in the cycle in which every link in the check
   is finished. Eligibility in that cycle is judged against the new number,
   so the first request of the next epoch is granted without a lost cycle.
#. The arbiter grants one eligible link per cycle, round-robin from the link
   after the one granted last, and only while the skid register is empty.

Merge pipeline
~~~~~~~~~~~~~~

The header path of each link is two entries deep. The head register holds
the head entry, and the read data of the header macro already holds the
entry after it, because the macro keeps its output while ``ren`` is low.
When the head leaves, by a grant or because it is a marker, the head
register loads the macro's read data. The macro's read address comes from
the header read pointer register, which already points at the entry after
the one in the read data. In the same cycle the grant raises the macro's
read enable, so the following entry is read at that edge, and advances the
read pointer. This loop, from the head registers through the epoch check
and the arbiter to the read enables of the four header macros, is closed in
one core cycle. With a longer loop, back-to-back requests of one link would
issue only every other cycle. Taking the address from a register keeps the
pointer select out of the loop, which the plan's budget had counted at
30 ps.

The stage also reads an entry when the read data is empty, or moves into an
empty head register, as soon as the synchronized write pointer covers it.
A header that arrives at an empty queue is therefore read into the read data
and reaches the head register at the next edge.

The grant also drives the link select of the gather directly, with no grant
register. The selected header and the line (512 data bits and 64 byte
enables) are loaded into the output register, which drives ``fab_*``. If the
output register still holds a beat that ``fab_ready`` has not taken, the
granted beat goes into the skid register instead and moves up when the held
beat is taken. The arbiter sees only the registered state of the skid
register. ``fab_ready`` therefore never enters the loop, at most one beat
waits in the skid register, and with ``fab_ready`` high the port issues one
beat per cycle.

The head registers of all four links sit beside the arbiter in the north
band and load from the read data of the header macros. The loop therefore
has one long wire, from the arbiter to the read enable of a header macro.
The measured loop, to the registered header-available flag of the stage
that it also feeds, has 84 ps of setup slack at SS after placement (run
r03).

Staging and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each stage holds ``LINE_BUFFERS`` line buffers of 512 bits, planned 2 and
accepted 2 to 3. Line slots are read in queue order, one line every two
core cycles, into the next free buffer. When the head request is a write or
a flag, the buffer of the oldest line belongs to it and its line is staged.
The byte enables are formed from the head header (``addr[5:0]`` and
``count``), and are all low for a read. The stage selects the line of the
head request into one 576-bit output before the gather, so ``LINE_BUFFERS``
does not change the wiring that leaves a slice. A buffer is free again when
its request is granted.

A stage fills at most one line every two cycles. A link of full-line writes
needs 0.2 lines per cycle, and two buffers let a link whose lines are staged
be granted in two consecutive cycles. The line buffers, the head registers
and the output and skid registers load through ``ocb_clock_gate``, because
they are the widest registers and most of them load in a fraction of the
cycles. A clock gate sits near the root of its branch of the tree, about
100 ps ahead of the registers that it drives, so its enable must settle that
much earlier. The enables of the output and skid gates therefore leave out
the grant, which settles at the end of the cycle: the output register loads
whenever it is free, and the skid register whenever the output stalls while
the skid register is empty. A cycle without a grant loads zeros, and the
payload is undefined while ``fab_valid`` is low.

Rate
----

Four links carrying one 16-byte flit per nanosecond bring 4 x 16 B x 1 GHz
= 64 GB/s. The port takes one request per core cycle, and four busy links
offer 4/f requests per cycle when requests average f flits. The rate
therefore holds only while requests average at least four flits.

It is stated for full-line posted writes (five flits each) with one marker
on every link and one flag on one link per epoch, in epochs of at least 16
writes per link, with every ``LIMITn`` at its reset value (``HDR`` 128 and
``DATA`` 64). An epoch of n writes per link brings 5n + 1 flits on each
link and a flag of two to five flits on one of them. At n = 16 each link
delivers 81 flits in about 81 ns, while the port needs 4n + 1 = 65 cycles,
0.80 of its capacity. Markers take no port cycle and an epoch switch costs
none. The remaining fifth absorbs the skew between links at an epoch switch
and the extra flits of the flag.

.. list-table::
   :header-rows: 1

   * - Traffic on all four links
     - Flits per request
     - Requests offered per ns
     - Requests issued per ns
     - Flit rate
   * - Full-line writes, markers and flags, n = 16
     - about 5
     - 0.80
     - 0.80
     - 64 GB/s
   * - One-chunk writes
     - 2
     - 2
     - 1
     - 32 GB/s
   * - Reads
     - 1
     - 4
     - 1
     - 16 GB/s

With short requests the port is the limit and the sender is held back by
credits alone, so nothing is dropped.

Resets and clearing
-------------------

Every flip-flop resets synchronously, from a reset named ``rst_n`` inside
its module, except the two stages inside ``ocb_reset_sync``. In the
ingress, ``link_clr``, ``linkN_up``, the credit grants and the flit input
register take the reset synchronizer's output, which falls with
``lrstN_n``, so that the link port stops at the next ``lclkN`` edge. The
rest of the link domain clears from ``link_active`` one edge later.
``rst_core_n`` is the AHB-Lite HRESETn and arrives synchronous to
``clk_core``, so the core domain uses it directly and leaves reset at the
same edge as the AHB master. Each ``lrstN_n`` enters its link domain through
an ``ocb_reset_sync``. A reset never reaches another domain as an edge. Its
effect crosses only as a level through ``ocb_sync2``, which the receiving
side applies as a synchronous clear.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n`` low
     - Every core-side register takes its reset value, so every link is
       disabled and every queued request is lost. ``fab_valid`` is low from
       the first ``clk_core`` edge of the reset and ``ahb_hreadyout`` stays
       high. The clear of every link is held until that link acknowledges
       it, which keeps each ingress cleared with ``linkN_up`` low. The merge
       has no valid epoch afterwards. An AHB transfer in the first cycle
       after the reset completes normally.
   * - ``lrstN_n`` low
     - The ingress of link N is cleared at the next ``lclkN`` edge,
       ``linkN_up`` falls and every flit is ignored. The core side of link N
       counts the headers that it discards in ``DISCARDSn``, clears the
       link's queue state, head register and line buffers, and drops the
       acknowledged enable. Link N leaves the epoch check and the other links
       keep running. Registers are kept. After the release and the clearing
       the configuration handshake runs again, and ``linkN_up`` rises after
       the quiet time if the link is enabled.

The clearing of ``lrstN_n`` is carried by flip-flops of the link domain, so
``lclkN`` must run while ``lrstN_n`` is low.

Clearing between domains
~~~~~~~~~~~~~~~~~~~~~~~~

Four levels cross for each link, each through an ``ocb_sync2`` on the
receiving side.

.. list-table::
   :header-rows: 1

   * - Signal
     - Register in
     - Value
   * - ``core_clr``
     - ``ocb_stage``, ``clk_core``
     - 1 while ``rst_core_n`` is low (reset value 1), and until the
       synchronized ``core_clr_ack`` is 1, then 0
   * - ``core_clr_ack``
     - ``ocb_link_ingress``, ``lclkN``
     - The synchronized ``core_clr``
   * - ``link_clr``
     - ``ocb_link_ingress``, ``lclkN``
     - 1 while the synchronized link reset is active (reset value 1), and
       until the synchronized ``link_clr_ack`` is 1, then 0
   * - ``link_clr_ack``
     - ``ocb_stage``, ``clk_core``
     - The synchronized ``link_clr``

The core side of link N is active (``link_active[N]``, an output of
``ocb_stage``) when ``core_clr``, the synchronized ``core_clr_ack`` and the
synchronized ``link_clr`` are all 0. The link side is active when
``link_clr``, the synchronized ``link_clr_ack`` and the synchronized
``core_clr`` are all 0. A side that is not active holds its state for the
link cleared: pointers and Gray pointers zero, credits zero, ``linkN_up``
low, head register invalid, line buffers empty, acknowledged enable 0, and
its half of the configuration handshake in reset.

Because each clear is held until the other side acknowledges it, a core
reset of a single cycle still clears every link, and neither side becomes
active while the other still publishes pointers from before the clear.

The pointers and the clear cross through separate synchronizers. The core
side can therefore see a link's write pointer return to zero one cycle
before it sees ``link_clr``, and the link side can see the read pointers
return to zero one cycle before it sees ``core_clr``. Every use of a head
register, a staged line or a marker is gated by ``link_active``, so an entry
loaded in that cycle is never granted or taken. A credit granted by the link
side in that cycle is discarded by the sender when ``linkN_up`` falls.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

Each link has an ``ocb_handshake`` (``u_cfg_hs``) with its source side in
``ocb_regs`` and its destination side in the ingress. The source side is held
in reset while the core side of the link is not active, and the destination
side while the link side is not active. Each round carries 16 bits to the
ingress, the enable in bit 15, ``LIMITn.DATA`` in bits 14:8 and
``LIMITn.HDR`` in bits 7:0, and returns the ingress's 8-bit count of dropped
requests, which wraps and restarts from zero at each clear of the link.

``ocb_regs`` takes the acknowledged enable from the forward data of the last
completed round (``src_acked[15]``) and holds it at 0 while the core side of
the link is not active. It sets the enable on the first round that returns
it, and clears it only when a second consecutive round returns the disable.
By then every header that the ingress took before it dropped ``linkN_up``
has crossed, so the link cannot leave the epoch check with a header still
on its way. At the end of each round it adds the returned count
less the previous one, modulo 256, to ``DROPSn``. The previous count is
cleared with the core-side state of the link, because the ingress restarts
its count after a clear.

A round takes four synchronizer crossings of two to three cycles and a
register on each side, about 14 cycles of the slower clock at most. The
reference document measures six cycles of the slow clock for one transfer
when the other clock is four times faster ("CDC (1): full bus handshake
across clock domains", section Simulation tests). With equal clocks every
crossing takes the full time, which gives the longer figure. A change of
``CTRL`` or ``LIMITn`` waits for the round in progress and one more, about
28 cycles. The ingress drops at most one request per link cycle, so at most
14 per round, and the 8-bit count cannot wrap between two returns.

Link disable and rejoin
~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.EN[N]`` is cleared only after the sender has stopped using the link.
The next round delivers the disable, the ingress drops ``linkN_up`` and stops
granting, and the acknowledged enable falls one round later. Requests already queued stay
and are issued in their epochs, and the link stays in the epoch check until
its queue is empty.

When ``CTRL.EN[N]`` is set again, the acknowledged enable rises and sets the
await flag. ``linkN_up`` rises once the quiet time since its fall has passed,
and the ingress grants credits for the free entries only. The sender's
first marker carries its current epoch. Until that marker has passed, the
link is unfinished as soon as its older requests have drained, so the merge
cannot leave an epoch into which the sender may still put requests on that
link. Enabling a link can therefore hold the epoch advance for up to the
quiet time and one round trip of the link, about 0.8 us.

Protocol errors
~~~~~~~~~~~~~~~

The errors and their outcome at the ports are defined in the interface,
section Dropped requests. They are handled as follows, and none of them
changes the epoch state.

.. list-table::
   :header-rows: 1

   * - Error
     - Unit
     - Action
     - Counted in
   * - Flit while ``linkN_up`` is low
     - Ingress
     - Ignored
     - None
   * - Request without the credits it needs
     - Ingress
     - Dropped whole, no credit used
     - ``DROPSn``
   * - Request before the first marker
     - Ingress
     - Dropped whole, credits granted again
     - ``DROPSn``
   * - Request that leaves its line
     - Ingress
     - Dropped whole with its data flits, credits granted again
     - ``DROPSn``
   * - Marker behind the current epoch
     - Merge
     - Dropped, link keeps its number
     - ``EPOCH_ERRORS``

Clock-domain crossings
----------------------

No clock groups are declared. Every path between clocks stays timed except
into the first stage of the synchronizers below, which gets
``set_max_delay -ignore_clock_latency`` of one source period and
``set_false_path -hold``. A false path or a clock group would hide a missing
synchronizer, as "CDC basics and metastability" notes in its section on
Zynq implementation constraints and CDC verification. No bus is synchronized
bit by bit.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
     - Reference
   * - Header and data write pointers
     - ``lclkN`` to ``clk_core``
     - Gray code, ``ocb_sync2`` in ``ocb_stage``, both stages placed together
     - "CDC basics and metastability", section Synchronizer type selection
       (buses by Gray code), and "CDC (1): full bus handshake across clock
       domains", section Principle diagram (stages kept together)
   * - Header and data read pointers
     - ``clk_core`` to ``lclkN``
     - Gray code, ``ocb_sync2`` in the ingress, used for credits
     - As above
   * - Enable and credit limits
     - ``clk_core`` to ``lclkN``
     - Full request and acknowledge handshake, data held while the request
       is high
     - "CDC (1): full bus handshake across clock domains", sections
       Application scenario and Principle diagram
   * - Drop count
     - ``lclkN`` to ``clk_core``
     - Back data of the same handshake, held while the acknowledge is high
     - As above
   * - ``core_clr``, ``link_clr`` and their acknowledgements
     - Both ways
     - Single-bit levels through ``ocb_sync2``
     - "CDC basics and metastability", section Synchronizer type selection
       (single-bit levels)
   * - ``lrstN_n``
     - Pin to ``lclkN``
     - ``ocb_reset_sync``, asynchronous assertion and synchronous release
     - "CDC basics and metastability", section Synchronizer type selection
       (reset signals)
   * - Queue payload
     - ``lclkN`` to ``clk_core``
     - Inside the two-clock macros, read only after the pointer covers it
     - No flip-flop crossing

The first stage of every synchronizer has nearly a full period to resolve,
1,000 ps less the clock-to-output of the first stage and the setup of the
second. The mean time between failures follows the formula of "CDC basics
and metastability", section MTBF computation, and grows exponentially with
that time over the flip-flop's time constant. A bit of a Gray pointer
changes at most every other cycle, which bounds its data rate in the formula
at 500 MHz. The kit's Liberty gives neither the time constant nor the window,
so no MTBF figure is claimed.

That time holds only while the two stages stand together. The flow places
the second stage of each of the 148 synchronizer bits (``ocb_sync2`` and
``ocb_reset_sync``) against its first stage in the same row, fixes both, and
keeps repairs off the net between them. On the scan chain the first stage is
followed by its own second stage, so in shift it drives no other scan input.
The project's synchronizer check holds every placed and final layout to
these limits.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Rows of the two stages
     - The same row
   * - Distance between their centres
     - At most 2.0 um (a flip-flop's width and ten sites)
   * - Loads of the first stage's output
     - The second stage's data input, and its scan input where it is a scan
       flip-flop

Sizes and margins
-----------------

Queues and the credit round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sender's round trip, from a credit pulse at the pin to the flit sent
against it at ``linkN_valid``, is at most 256 link cycles. Inside the bridge
an entry needs about 12 more cycles before its credit returns: two to write
and publish, three to synchronize, three to stage, three to synchronize the
read pointer back and one to grant. A queue must therefore cover about 268
cycles of its link's traffic.

.. list-table::
   :header-rows: 1

   * - Queue and traffic
     - Size
     - Entries used per link cycle
     - Cycles covered
   * - Data, stated traffic
     - 64 slots
     - 0.2
     - 320
   * - Header, stated traffic
     - 128
     - 0.21 (17 headers in 81 cycles)
     - about 610
   * - Data, one-chunk writes on four links
     - 64 slots
     - 0.25 (the port's share)
     - 256
   * - Header, reads on four links
     - 128
     - 0.25 (the port's share)
     - 512
   * - Header, reads on one link alone
     - 128
     - 1
     - 128

Under the stated traffic the data queue covers the round trip with about 50
cycles (10 slots) to spare, which absorbs the skew between links at an epoch
switch. A lower ``LIMITn.DATA`` lets a link carry only that many lines per
round trip, so the stated rate needs a data limit of at least 54 at the
longest round trip. Short requests from all four links are paced by the port
at the rate that the data credits also allow. A single link that sends only reads is
held by its header credits to 128 requests per round trip.

Quiet time and epoch window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``linkN_up`` falls, flits that the sender sent before it saw the fall
keep arriving for up to one round trip. The quiet time of 512 link cycles is
twice the longest round trip, so no such flit meets a new grant or passes as
the first marker. The window of 128 lets the sender keep up to 127 epochs
open and carries the comparison across the wrap from 255 to 0.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Write the last flit and publish the pointers
     - 2 link cycles
   * - Synchronize the write pointer, with up to one cycle of phase
     - 3
   * - Stage the line (two reads into a line buffer)
     - 3
   * - Grant and gather
     - 1
   * - Output register
     - 1
   * - Total from the last flit to ``fab_valid``
     - about 10

The budget of 11 core cycles leaves a margin of one cycle. A read is not
staged, but its header waits for the same pointer and passes the read-ahead
of the header macro and the head register in the time that staging takes.

Timing budgets at SS
~~~~~~~~~~~~~~~~~~~~

The period is 1,000 ps with 30 ps of setup uncertainty and 5% OCV. Port
budgets count from the mean clock arrival at the port registers, so the
insertion delay of the trees does not shorten them.

.. list-table::
   :header-rows: 1

   * - Path
     - Parts (ps)
     - Estimate (ps)
     - Available (ps)
   * - Merge loop, head register to header macro read port
     - Head register 60, epoch check 60, arbiter 80, pointer select 30,
       wire of up to 110 um 80, macro setup 55
     - 365, about 420 with OCV and uncertainty
     - 1,000
   * - Gather, head register to output or skid register
     - Head register to grant 200, select fanout 80, 4:1 select 80, wire of
       up to 150 um 110, skid select 30, setup 30
     - 530, about 590 with OCV and uncertainty
     - 1,000
   * - Header read data, macro to head register
     - Clock-to-output 240 (218 with the 10% derate), wire 80, load select
       30, setup 30
     - about 380
     - 1,000
   * - Link inputs and outputs
     - Input register, credit and ``linkN_up`` registers beside the pins
     - short
     - 600 (400 outside)
   * - Fabric outputs
     - Output register drives the pins
     - short
     - 450 (550 outside)
   * - ``fab_ready``
     - Load enables of the output and skid registers, fanout of about 1,300
     - about 200
     - 450
   * - AHB-Lite
     - Inputs into the address and data phase registers, ``ahb_hrdata``
       through the read select from the registered address
     - about 200
     - 500 each way
   * - ``rst_core_n``
     - Synchronous reset of about 7,500 core-side flip-flops, timed like the
       AHB inputs
     - about 350
     - 500

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle about twice as wide as tall at 56% utilization,
sized from the scan-inserted netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (estimate)
   * - Synthesized cells (47,000 cells, 9,000 flip-flops)
     - about 6,700 um²
   * - Scan-inserted cells (factor about 1.13)
     - about 7,600 um²
   * - 20 macros of 8.36 x 33.6 um
     - 5,618 um²
   * - Outline at 56%
     - about 23,600 um²
   * - At 2:1
     - 217 x 109 um

The scan flops alone give a factor of about 1.10, since ``DFFHQNx1``
(0.292 um²) becomes ``SDFHx1`` (0.365 um²) 9,000 times. The outline is fixed
at RTL freeze from the measured scan-inserted area, with the taps, clock
trees and hold buffers of the first routed run added, so that the
utilization after routing is 56%.

Slices and tiers
~~~~~~~~~~~~~~~~

The die is cut into four link slices of about 54 um, link 0 westmost.
Slices 2 and 3 mirror slices 0 and 1 about the centre line, so every slice
has an outer and an inner side. The macro tiers take the south 70 um and the
north band above them is about 37 um tall.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - Data macros of link N
     - Two per tier in both tiers of slice N, either side of a data channel
       of about 20 um
     - Upright, pins facing the data channel
   * - Header macro of link N
     - Upper tier of slice N, on its inner side
     - Upright, pins facing the die centre across a channel of its own
   * - Ingress, staging and line buffers
     - Data channel and the space beside the macros of slice N
     -
   * - Head registers, epoch check and arbiter
     - Centre of the north band
     -
   * - Output and skid registers
     - North band, under the fabric pins
     -
   * - ``ocb_regs``
     - West end of the north band, beside the AHB-Lite pins
     -

Across a slice of 54.25 um, from its outer side, lie a margin of 1 um, a
data macro (8.36 um), the data channel (20 um), a data macro, a gap of 2 um,
the header macro and a header channel of about 6 um. The two tiers are
33.6 um tall each, about 1.5 um apart. Every macro has a halo of 1 um on
every side, and its lower edge stands on a row boundary.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
   * - Link N, ``lclkN``, ``lrstN_n``
     - South
     - At the data channel of slice N, link 0 westmost, on M5
   * - Fabric port
     - North
     - In bit order, on M5
   * - AHB-Lite, ``clk_core``, ``rst_core_n``, test ports
     - West
     - On M4

The 134 pins of a link take about one M5 track in three across its 20 um
channel. The 642 fabric pins and the 142 west pins use a small part of their
edges.

Gather routing
~~~~~~~~~~~~~~

The gather leaves each slice as one 576-bit line, already selected within
the slice, and runs north on M5 and M7 over the macros, which leave those
layers free. A slice of 54 um has about 1,130 M5 and 850 M7 tracks, about
1,480 after the platform's 25% routing reduction, and the line takes 39% of
them. In the band, slices 0 and 1 are combined in the west half and slices 2
and 3 in the east half, and a final 2:1 select stands under each fabric pin.
The gather is still expected to be the worst congestion, and it is judged by
the overflow and the congestion map of the first global route.

The selects of the gather fan out to tens of multiplexers each, spread over
a slice. A select net whose load slew on global-route parasitics is still
above the repair's target after the global route's repairs (the 320 ps
limit less the 30% slew margin) has its loads split by location, at most 12
loads within 30 um behind a buffer of their own, before detailed routing
(``flow/scripts/grt_post.tcl``; the rule serves every data net, and in run
r28 it split one select net of 40 loads, whose extracted slew had reached
358.8 ps in run r27).

Clocks and trees
----------------

Each clock domain gets its own tree, with at most 350 ps of insertion and
80 ps of skew. ``clk_core`` reaches about 7,500 flip-flops and the read ports
of the 20 macros. Each ``lclkN`` reaches the flip-flops of its ingress and of
the link side of its handshake, and the write ports of its five macros. No
port is on a divided clock.

The clock pins of the macros are taken off the separate macro tree that the
flow would build and hung on the register tree of their clock. Each gets a
clock buffer of its own, the tree's type, fed from the input net of the
nearest leaf buffer, so that it is a leaf of the register tree and the leaf
nets of the flip-flops carry no macro load. A write clock's buffer is fed
one level further up, which clocks the write port a little early and gains
hold on its 80 inputs. About 1,600 macro input pins are timed (80 per macro,
for addresses, enables and write data, with the write masks tied off). They
need 50 ps of hold, 55 ps with the 10% derate of their typical-only view.

An early trial fed each macro pin from the net one level above its nearest
leaf with no buffer of its own. Where several macros shared that net, or it
was a trunk, whole branches were slowed by up to 100 ps, and hold repair
then ran out of buffers. A read clock fed one level up spread the read
clocks over 70 ps, so the read clocks stay beside a leaf, and their offset is
whatever the placement gives, a few tens of picoseconds late.

The tree uses one buffer, ``BUFx12_ASAP7_75t_SL``, and is estimated on M5.
With LVT buffers the ``clk_core`` tree had 367 ps of insertion at SS, above
the 350 ps target.

Before the tree is built, every clock gate that drives more than 64
flip-flops is cloned by location. The placer spreads a gate's flip-flops as
far as their data go: a line buffer's 256 flip-flops follow their bits
across the whole fabric port, so one gate's branch spanned the die and
arrived last (run r16: 379.4 ps of insertion and 123.9 ps of skew at SS).
Its flip-flops are split by halving their placement along the longer side
until each group has at most 64, and each group gets a clone of the gate,
with the gate's own enable, test enable and clock, at the centre of the
group. No flip-flop moves, and each clone is logically the gate itself.
The 30 gates of the design get 102 clones (run r18).

The clock gates are swapped from ``ICGx1_ASAP7_75t_R`` to
``ICGx3_ASAP7_75t_SL`` before the tree is built. The weak gate took up to
40 ps at SS and made the output registers the latest sinks of ``clk_core``.
The tree builder balances each gated branch against the others only by the
mean arrival of its flip-flops, in steps of one buffer, so after the tree
every leaf net of ``clk_core`` whose earliest flip-flop is more than 40 ps
ahead of the latest one gets one more buffer in front of its flip-flops,
as long as its latest flip-flop stays within the latest arrival. Before
that, the tree is routed globally and, while every leaf net within 10 ps of
the latest arrival has a delay buffer of the tree builder above it, the
nearest such buffer of each is taken out (run r26). A register
file's own clock buffer is placed at its clock pin, just outside the macro,
so that the long wire is on the buffer's input and the pin's slew stays low.

Only leaf nets drive flip-flops. The router keeps a clock net on the
clock's layers, M4 to M7, only while no register pin hangs on it, and
routes a net with one as a leaf, from M2 up. A flip-flop that the tree
builder leaves on a net above the leaves therefore gets a leaf buffer of
its own beside it. In run r26 one flip-flop of ``lclk3`` hung on a net that
fed twelve leaf buffers 40 to 50 um away; that net was routed on M2 and M3
for the most part, and the flip-flop's clock slewed 93.1 ps at TT against
at most 60.

Every scheduled offset is recorded in the offset table, which is handed
over with the block. It gives for each offset the sinks, the clock, the
offset at FF and SS, the path that it serves, and the slack before and
after. The table of run r08 is generated by the project's measurement
script and kept with that run's record: its 40 sinks are the register
files' write and read clock pins, with offsets of -41.7 to +32.6 ps at FF and SS, all
within the 100 ps allowed.

Scan
----

Scan chains are stitched by the flow per clock domain, so no chain changes
clock and no lockup latch is needed. There are 16 chains, one per
``scan_in`` and ``scan_out`` pair. They are divided between the domains
in proportion to their flip-flops, one per link domain of 490 flip-flops
and twelve in ``clk_core`` of 711 to 722 (run r31), and each first stage
of a synchronizer is followed by its own second stage. Within its stripe of the die a chain takes the
flip-flops of one clock net together (a clock gate's output or the
domain's ungated clock), so that neighbours on a chain share a branch of
the tree; ordered by location alone, the skew between branches needed
about 10,000 hold buffers on the scan inputs (run r07), and grouped about
1,100 in all (run r08).

ASAP7 has no scan flop with an asynchronous reset, so every flip-flop resets
synchronously except the two stages of each ``ocb_reset_sync``. Those stay
off the chains and are bypassed by ``test_mode``. Clock gates take
``scan_en`` on their test enable.

The func mode holds ``scan_en`` and ``test_mode`` at 0. The shift mode
holds ``test_mode`` at 1, times every clock at 5.0 ns, and leaves
``scan_en`` free, with the port budget of 0 to 2.0 ns of every input in
that mode. So the shift paths (``scan_en`` high), the capture paths
(``scan_en`` low) and the paths of ``scan_en`` itself to the scan flops and
clock gates are all timed at the shift period. ``scan_en`` changes only in
test, where the clocks run at 200 MHz, so its paths are not timed at 1 GHz.
Its hold is the same at any period: the flow times it with five cycles of
setup and hold at the same edge, and repairs it. In run r08 the func mode
timed ``scan_en`` at 1 GHz with 0.4 ns of input delay, and the flow had
given it no hold check, which left 211 ps of setup and 131 ps of hold
unmet; timed at 1 GHz in the flow as well (run r09), its setup window to the
early clock gates and its hold window at the late gated flip-flops
collided.

Power grid
----------

M1 to M7 carry signals and M8 and M9 the power mesh. M9 straps run north to
south and M8 straps east to west. Via stacks join the mesh to the M1 and M2
rails of the cell rows and to the M4 supply stripes of the macros.

Current and budget
~~~~~~~~~~~~~~~~~~

The sign-off computes the power on the simulated sustained workload at the
typical corner, 0.7 V, and judges the static drop at that power. Each
register file draws the power of its Liberty view at the workload, 5.56 mW,
which is more than the 2 mW per SRAM that the requirement assumes, so the
drop is judged at a higher current than the requirement asks. Run r16 gave
133.5 mW, 191 mA: 111.2 mW in the 20 register files and about 22 mW in the
logic and its clock trees.

Over the core of 22,404 um² this is 8.5 uA/um² on average; over a register
file's 281 um² it is 28 uA/um², and the tiers, where the macros stand,
carry nearly all of it.

The static drop may be 2% of 0.7 V, 14 mV on each rail, VDD and VSS alike.
This is the block's share from its own supply pins. The drop of the
parent's grid up to those pins is the parent's share.

Supply from the parent
~~~~~~~~~~~~~~~~~~~~~~

The M9 straps are the block's supply pins. A strip of M9 fed only at the
north and south edges drops J R L² / 8 at its middle, with J the current
density, R the effective sheet resistance of one net's straps and L the
106 um of the core's height. The sign-off reads M9 at about 0.4 ohm per
square. With the straps below, R is 0.4 x 5.4 / 1.6 = 1.35 ohm/sq and the
strip alone drops 21 mV. Even with half of M9 given to each net, R is
0.8 ohm/sq and the strip drops 12.4 mV, leaving 1.6 mV for the stacks and
rails. Fed at its edges only, the block cannot meet 2% at the workload's
power, whatever its mesh; run r08 read 7.23% and 8.88%.

The block is therefore fed from above, as a flip-chip die feeds a block
under its bumps. The parent's power straps run east to west over the
block, one VDD and one VSS strap in every band of 21.6 um of the core's
height, the VDD strap 5.4 um and the VSS strap 16.2 um above the bottom of
its band, and each joins every M9 strap of its net that it crosses. The
drop analysis feeds each net at those crossings, 195 points a net, at the
centre of each M9 strap (``scripts/power_sources.tcl``, from the
floorplan's grid; ``make power-sources`` holds the committed list to it).
The integration notes state this as a condition on the parent.

Derivation
~~~~~~~~~~

In the tiers a VDD M9 strap serves a strip 5.4 um wide. Where it crosses a
register file it collects that macro's 7.9 mA over the macro's 33.6 um,
235 uA per um, and beside the macros the logic's few uA per um. It has
0.4 / 1.6 = 0.25 ohm per um. Between two feed points 21.6 um apart it drops
at most 235e-6 x 0.25 x 21.6² / 8 = 3.4 mV, less where the macro's current
divides between two straps of its net.

A register file is crossed by one or two whole M9 straps of each net, since
their pitch of 5.4 um is less than its width of 8.36 um less a strap. Each
strap reaches each of the macro's 44 stripes of its net through a stack from
V4 to V8. One cut at every level, 46.3 ohm, gave 44 stacks of 1.05 ohm in
parallel and 8.3 mV at 7.9 mA (run r12 read 17 mV at the worst macro, at
the 10.8 mA of its sign-off's power). The
stacks are four cuts across on V4, V6, V7 and V8 and one on V5, where the
generator fits no more: 20.4 ohm a stack, 0.46 ohm for 44, 3.6 mV.

The rails are fed by a single-cut stack at every crossing with an M9 strap
of their net, every 5.4 um. A rail serves 0.54 um of height; at the logic's
density of about 2 uA/um² a stack carries 6 uA and its cuts from V2 to V8,
80.7 ohm, drop 0.5 mV. Run r12 read a median of 0.73 mV at the cells.

.. list-table::
   :header-rows: 1

   * - Path
     - Drop (estimate)
   * - M9 between feed points, at a register file
     - up to 3.4 mV
   * - Stacks into a register file, four cuts
     - 3.6 mV
   * - Worst sum
     - 7.0 mV, 1.0%
   * - Margin to the budget
     - 7.0 mV

The M8 straps spread current east to west between M9 straps and are left
out of the estimate. The resistances are those of the platform's layer
settings, which the sign-off also uses (V4 and V5 11.8 ohm, V6 and V7
8.2 ohm, V8 6.3 ohm a cut, M9 0.401 ohm a square); the current inside a
register file's own stripes is the sign-off's model of the macro, and its
figure decides: run r16 read 9.04 mV, 1.29%, at the worst point.

Straps
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Share of the layer
   * - M9
     - North to south
     - 1.6 um
     - 5.4 um, VDD and VSS 2.7 um apart
     - 59%
   * - M8
     - East to west
     - 0.40 um
     - 5.94 um (22 rows), VDD and VSS 2.97 um apart
     - 13%
   * - M1 and M2
     - Rails of the cell rows
     - 0.018 um
     - 0.54 um
     -

Straps of 1.0 um or more need 1.0 um to a parallel neighbour on M9, and the
1.1 um between a VDD and a VSS strap meets that. The M8 straps stay under
the 0.5 um from which the wide-metal spacing of 0.5 um applies.

Each M8 strap is centred on a rail of its own net. The rail stacks of the
other net, on the rails 0.27 um either side, then pass 0.05 um from its
edge, and the stack of the rail under it joins it to M9 where it crosses an
M9 strap of its net. In run r08 the M8 straps were 1.0 um wide and stood in
a grid apart from the rails, so the rail stacks of one net landed M8 pads
inside straps of the other: the flow's floorplan of that grid has 1,761
such overlaps, and the sign-off found a VDD to VSS short on M8. With the
straps in the rails' grid, the generator gives the rails under a strap no
stack, since they run the same way. The strap's own vias to M9 stand in two
rows 0.28 um apart, clear of the rail stack's cut in V8 by 0.10 um; arrays
at the stock pitch stood closer than the V8 spacing of 57 nm to the rail
stacks (3,094 pairs in that floorplan, and the sign-off's V8.S.1-2
markers).

Rails reach M9 through stacks one cut wide, one M7 track wide, so the
stacks leave M3 to M7 to the signals; stacks two cuts wide left rails
unconnected in the grid generator. The register files' stacks are arrays four cuts
across at a pitch of 0.114 um (one cut on V5, where the generator fits no
more), since no signal runs below M5 over a macro; the M5 to M7 tracks that
they take over the macros lie within the M9 straps' width. Four split cuts,
as the rails use, left the V5 cut off the M5 pads of the V4 cuts and every
register file unconnected (run r14).

Where an M8 strap stops at a register file's halo inside an M9 strap of its
net, the M8 pad of the rail stack under it reached 32 nm past its end, less
than M8's minimum feature length (six M8.L.1 markers in run r12).
``flow/scripts/pdn_post.tcl`` lengthens such ends over the pad.

Port drivers and loads
----------------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output is loaded with 5 fF. The load assumes that the input of a
neighbouring block lies within about 20 um of the pin. That wire is 3.5 to
3.8 fF at the platform's 0.17 to 0.19 fF/um for signal wires and M4, and a
receiving input such as the D pin of a flip-flop or the input of a
``BUFx4`` adds about 0.5 fF in the SS Liberty. The sum of about 4.3 fF is
rounded up to 5 fF.

Verification plan
-----------------

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model (``ocb_order_model``) is written from this
specification and the interface before the RTL. It takes the flits accepted
on each link, the link events and the register writes, and gives the set of
beats that the fabric port may show next under the ordering rules, with the
counters that must result. The self-checking testbench (``ocb_tb``) is
written from the same documents by an engineer other than the RTL's author.
Its scoreboard uses the model, never the RTL, and checks every beat, every
counter and the credit account of every link, including that no queue entry
is overwritten while in use.

The testbench has the runs below, under 40 seconds together. ``test=random``
runs with two seeds, so the sign-off takes twelve runs, its maximum, and two
of the runs below are sections at the end of another run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks beyond the scoreboard
   * - ``test=workload``
     - The stated traffic on all four links, sustained, at the reset limits
     - ``LIMITn`` reads 0x4080 before the traffic. ``FIGURE ingress_gbps``,
       accepted flit bytes per ns, at least 63.5. Gives the activity for
       power.
   * - ``test=latency``
     - Single requests without contention, and back-to-back epochs
     - ``FIGURE latency_cycles``, at most 11, and no idle cycle at an epoch
       switch
   * - ``test=random``
     - Random kinds, lengths, spraying and epochs
     -
   * - ``test=backpressure``
     - ``fab_ready`` toggling every cycle, and long stalls. Link 0's queues
       filled at the reset limits behind an epoch that link 1 holds, by
       writes with an idle cycle before each data flit and by reads. Each
       link in turn stalled with its output, skid and three line buffers
       full of writes
     - No beat lost or repeated. The sender's credits plus the requests
       not yet granted reach the interface's bound for a link whose requests
       wait, and never pass it. The staged beats leave back to back
   * - ``test=config``
     - Register access, limits (0, 0x7F00 and 0xFFFF written to each),
       enables, disable and enable again, an AHB write and read-back in the
       first cycle after each core reset, eight epochs on four links with
       ``LIMIT1.HDR`` written as 0, a data limit of 0 on link 2, ``LIMIT0``
       written in the transfer after its disable
     - Register values, ``STATUS``, credits within the limits (the old ones
       until ``link0_up`` falls), no data credit at a data limit of 0, every
       request issued and the last epoch reached
   * - ``test=core_reset``
     - ``rst_core_n`` alone in mid-traffic, also for one cycle. Links
       enabled one at a time, and a link disabled and enabled again with
       requests queued before the first epoch, also at a header limit of 1
     - ``linkN_up`` falls in time, no entry overwritten, epoch taken from the
       first markers. Then ``test=first_epoch_order``
   * - ``test=first_epoch_order``
     - After a core reset, link 1 up with marker 255 and two reads, then
       epoch 0 opened. Link 0's sender sees ``link0_up`` 255 cycles late, so
       its first marker carries 0
     - Nothing issued before link 0's marker, the first epoch is 255, and
       ``STATUS.EPOCH_VALID`` reads 1 before any request is issued
   * - ``test=link_reset``
     - Each ``lrstN_n`` alone in mid-traffic, in the cycle of an epoch
       advance, held long while other links run, and short with a slow link
     - Other links complete, ``DISCARDSn``, quiet time, a flit in the first
       cycle after the reset ignored. Then ``test=link_reset_edge``
   * - ``test=link_reset_edge``
     - On each idle link, ``lrstN_n`` falls 100, 500 and 900 ps after an
       ``lclkN`` edge, with reads sent at the second and third edges after
       it, and again as the quiet time ends
     - ``linkN_up`` sampled low and no credit sampled from the second edge
       on, nothing issued from the reads, ``DROPSn`` and ``DISCARDSn`` 0
   * - ``test=rejoin``
     - Disable with writes queued, enable again before they drain under a
       fabric stall, stale link number, header limit lowered to 1 while 100
       reads are queued
     - Order kept, credits for free entries only
   * - ``test=wrap``
     - Sender numbering that crosses 255 to 0
     - Order across the wrap
   * - ``test=errors``
     - Uncredited requests, requests before the first marker and across
       their line, markers behind the epoch, a link reset after drops, writes
       without a data credit at ``LIMITn`` 0x0001
     - ``DROPSn`` while the link runs and after its reset, ``EPOCH_ERRORS``,
       the sender's header credit kept and the next marker taken
   * - ``test=short``
     - Reads and one-chunk writes on all four links
     - Issued request rate, reported

Three more runs are not sign-off runs. ``test=hdr_zero`` runs the case of a
header limit written as 0 on link 2, and then on all four links after a core
reset. ``test=capacity`` and ``test=uncredited`` run the filled queues of
``test=backpressure`` and the writes without a data credit of
``test=errors`` alone. ``make bench-cases`` runs these and other checks on
the RTL, which must pass, and on copies of RTL files with one fault patched
in, each of which must fail with its own error.

Coverage and mutants are judged by the sign-off bars, mutants from the
first landing whose testbench passes and coverage from RTL freeze on. A
surviving mutant is answered with a better test.

Murphi models
~~~~~~~~~~~~~

The epoch and marker protocol is the block's main job, so it is
model-checked in Murphi (``rumur``). The models were written beside the
first merge RTL, and the rules above include what they found. ``make model`` runs both models outside CI. Idle
fields are left undefined to keep the state count down.

The message model (``murphi/ocb_epoch.m``) has two links, epoch numbers
cut to two bits with the same half window, queues of two headers and one
line slot, and one flit in flight per link. The sender sprays writes over
the links that are up and have credit, opens epochs by markers on every up
link, and sends a first marker after each rise of ``linkN_up``. Software
can disable and enable link 0, link 0 can be reset, and the core can be
reset, so the model covers disable, link reset, rejoin and links that come
up at different times. A message that a state does not expect is an error.
It checks order (no request of a later epoch before one of an earlier epoch,
each link in order), data (the issued request is the one sent, none
duplicated or invented), ownership (no queue entry written while in use,
credits never above the free space) and deadlock (with outside events
stopped, every accepted request is issued). It explores 4.4 million states
in about two minutes on two threads.

The cycle model (``murphi/ocb_merge.m``) runs the merge of two links cycle
by cycle with its tables: head registers, the header macros' read data with
its one-cycle latency, read pointers, staged lines, the number, numbered
and await flags, the current epoch, the round-robin pointer, and the output
and skid registers, with ``fab_ready`` free in every cycle. It has only the
stalls and bypasses stated here. It checks that no beat is lost or
repeated, the order of beats, the ownership of queue entries and line
buffers, and deadlock. It explores 375,000 states in 45 seconds.

The models found these faults in the rules as first written. Each is fixed
in the rules above and in the RTL, and each is covered by a testbench case.

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
   * - A link reset zeroed the published write pointer while the core side
       was still active, so the core read an entry that held nothing.
     - The published pointers hold until the other side is known to be
       clearing (``test=link_reset``).
   * - With no link in the epoch check, the epoch advanced every cycle, and
       a rejoining link's marker then read as behind.
     - The epoch advances only while at least one link is in the check
       (``test=rejoin``).
   * - ``linkN_up`` could rise before the core side held the acknowledged
       enable, so the first marker passed while the link was outside the
       check.
     - ``linkN_up`` rises only after a second handshake round delivers the
       enable (``test=rejoin``).
   * - The core could take a disable while a header taken before it was still
       crossing, so the link left the check with that header on its way.
     - The core takes a disable only from a second round that returns it
       (``test=rejoin``, ``test=config``).
   * - The first marker to reach a head set the epoch, which fails when
       links come up at different times.
     - The earliest number is taken once every link in the check holds one
       (``test=core_reset``).
   * - Setting the epoch required the await flag to be clear, which
       deadlocks when a link is re-enabled with requests queued before the
       epoch is set.
     - The condition is the same as for a finished link: numbered, and not
       waiting with no old header left (``test=core_reset``).
   * - An enable that rose again before the rejoin marker passed recorded
       the write count again, so the marker counted as an old header.
     - The count is recorded only when the await flag rises
       (``test=rejoin`` exercises the case, but with the two-round enable
       the marker has always passed before the second disable, so the bench
       cannot tell the two rules apart).

The models also settle points that the rules leave open. A stopped link
sends nothing, markers included, until software disables it. The sender
opens at most one epoch beyond the current one, and with no current epoch
opens a new one only when no older marker is outstanding. A link may
over-grant credits against read pointers that jumped to zero in a core
reset, since whatever it then writes is discarded.

What the models leave out:

- Only link 0 is disabled or reset in the message model, and flags and
  reads are not separate kinds. There are no credit limits, drops or
  counters, so the error flags of the review are covered by the testbench
  alone.
- Synchronizers are atomic copies. A skew of one cycle between two
  synchronizers, and a torn Gray sample, are not modelled; the pointer
  hold rule above does not rest on them.
- The cycle model has no enable, disable or reset, three headers, two line
  slots and two line buffers, and no fairness check.
- Liveness is checked by a drain mode rather than by a liveness property,
  which took too long to prove within five minutes. In the message model the
  drain takes internal steps in a fixed order, which shows that a way out
  exists from every state, not that every order gets out.
