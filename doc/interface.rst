Interface of the ordered channel bridge
=======================================

The ordered channel bridge (``ocb``) takes four die-to-die links from one
compute chiplet and issues their requests onto one fabric port in epoch
order. This document states what is seen at the ports and registers, fully
enough to verify the block from. Timing of the ports and the clocking are in
the specification.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.0 GHz. Clocks the fabric port, the AHB-Lite slave and
       the read side of every queue.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low. It is the AHB-Lite HRESETn and must be
       asserted and released synchronously to ``clk_core``.
   * - ``lclk0`` to ``lclk3``
     - in
     - 1
     - Link clocks, 1.0 GHz nominal, one per PHY module. Each is asynchronous
       to ``clk_core`` and to the other link clocks. A link clock can run up
       to 0.5% above 1.0 GHz and slower, down to a quarter of the ``clk_core``
       frequency, and can change its frequency only while ``lrstN_n`` is low.
   * - ``lrst0_n`` to ``lrst3_n``
     - in
     - 1
     - Link resets, active low. Asserted asynchronously, released in the
       bridge synchronously to ``lclkN``.

Link ports
~~~~~~~~~~

Each link N (0 to 3) has the ports below, all timed on ``lclkN``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``linkN_valid``
     - in
     - 1
     - A flit is present on ``linkN_flit``. It is taken at every rising edge
       of ``lclkN`` at which ``linkN_valid`` is high. There is no ready
       signal: the sender sends only against credits.
   * - ``linkN_flit``
     - in
     - 128
     - Header or data flit.
   * - ``linkN_up``
     - out
     - 1
     - The link can take traffic. While it is low the sender holds no
       credits and the bridge ignores every flit.
   * - ``linkN_hdr_credit``
     - out
     - 1
     - High for one ``lclkN`` cycle for each header credit granted.
   * - ``linkN_data_credit``
     - out
     - 1
     - High for one ``lclkN`` cycle for each data credit (one line slot)
       granted.

Fabric port
~~~~~~~~~~~

Timed on ``clk_core``. A beat is transferred at a rising edge at which
``fab_valid`` and ``fab_ready`` are both high. Once ``fab_valid`` is high it
stays high, with the payload unchanged, until the beat is transferred. While
``fab_valid`` is low, ``fab_hdr``, ``fab_data`` and ``fab_be`` carry no
defined value.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab_valid``
     - out
     - 1
     - A request is presented. Low from the first ``clk_core`` edge at
       which ``rst_core_n`` is low until after the reset ends.
   * - ``fab_ready``
     - in
     - 1
     - The fabric takes the beat.
   * - ``fab_hdr``
     - out
     - 64
     - The request's header exactly as received on its link.
   * - ``fab_data``
     - out
     - 512
     - The request's line. Byte i of the line is ``fab_data[8*i+7:8*i]``.
       Bytes whose enable is low carry no defined value.
   * - ``fab_be``
     - out
     - 64
     - Byte enables of the line, one per byte. For a posted write or flag,
       bytes ``addr[5:0]`` to ``addr[5:0] + count`` (the field value) are enabled. For an
       ordered read all are low.

AHB-Lite slave
~~~~~~~~~~~~~~

Timed on ``clk_core``, a 32-bit AHB-Lite slave with zero wait states.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 32
     - Byte address. Bits 7:2 select the register; the other bits are
       ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
       ``ahb_htrans[1]`` are high (NONSEQ or SEQ).
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Ignored. Every access reads or writes the whole 32-bit register.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer has completed.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Always high, in reset too.
   * - ``ahb_hresp``
     - out
     - 1
     - Always low (OKAY).
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, in the data phase.

Test ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also opens every clock gate. Held low in
       functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the link reset synchronizers. Held low in
       functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Low in the RTL, where the chains are not yet
       stitched.

Flits and headers
-----------------

A flit is either a header flit or a data flit. The link carries no flit
type: the bridge frames the stream by the header's kind and byte count. A
header flit carries the 64-bit header in bits 63:0; bits 127:64 are ignored.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 0 posted write, 1 flag, 2 ordered read, 3 release marker
   * - 7:2
     - ``count``
     - Byte count minus one (1 to 64 bytes). Ignored for a marker.
   * - 15:8
     - ``epoch``
     - A marker's epoch number. For other kinds a tag that the bridge
       passes through unchanged.
   * - 63:16
     - ``addr``
     - Byte address. Ignored for a marker.

A request stays within one 64-byte line: ``addr[5:0] + count`` (the field
value, that is the byte count minus one) is at most 63. The line is cut into
four chunks of 16 bytes. A posted write or flag is followed on the same link
by one data flit for each chunk that it touches, from chunk ``addr[5:4]`` to
chunk ``(addr[5:0] + count) >> 4``, in that order, so it has 1 to 4 data
flits. Byte j of chunk c is line byte ``16*c + j`` and travels in
``linkN_flit[8*j+7:8*j]``. Data flits of one request need not be on
consecutive cycles, but no other flit of the link comes between them. An
ordered read and a marker carry no data flit.

A marker is consumed by the bridge and never issued.

Credits and ``linkN_up``
------------------------

A header credit allows one header (of any kind, markers included). A data
credit allows one posted write or flag, whatever its length, because it
holds one line slot of 64 bytes. An ordered read and a marker need no data
credit.

The header queue of each link holds 128 headers and the data queue 64 line
slots. The credit limits ``LIMITn.HDR`` and ``LIMITn.DATA`` cap what the
ingress grants. At every ``lclkN`` edge while ``linkN_up`` is high, the
ingress grants one header credit if the credits that the sender holds plus
the entries in use are below the header limit, and likewise one data credit
against the data limit. A request counts as in use from the edge at which
its header is taken, before its data flits arrive, until the core side has
freed its entries as the link side sees them. A link re-enabled while it
still holds queued requests is therefore granted only the free space.

The core side frees an entry as soon as it reads it, ahead of the fabric
port. It reads the head header of a link and the one behind it, and stages
up to three lines of the link (``LINE_BUFFERS`` in the specification). While
none of a link's requests is granted, the credits that its sender holds plus
its requests taken and not yet granted therefore never exceed 130 headers and
67 lines.

A link whose ``LIMITn.DATA`` is 0 is granted no data credit, so it carries
only markers and ordered reads.

``linkN_up`` is high only while all of these hold:

- ``lrstN_n`` and ``rst_core_n`` have been released and the clearing of the
  link between the two domains has completed (see Resets);
- the link's enable, as last acknowledged by the link side, is set;
- ``linkN_up`` has been low for the quiet time of at least 512 ``lclkN``
  cycles, counted from its last fall or from the end of the link's clear.

A core reset reaches the link side through a synchronizer, so ``linkN_up``
can still rise in the 8 ``lclkN`` cycles after ``rst_core_n`` falls, and
then falls within them.

The first credit is granted at the first ``lclkN`` edge after ``linkN_up``
rises. A credit can be used by a flit taken at any later edge, the first
such edge being the one at which the sender first samples the pulse high.

Each time ``linkN_up`` rises, both ends start with no credits. Each time it
falls, the sender discards the credits that it holds. Flits that arrive
while ``linkN_up`` is low are ignored and not counted. The quiet time is
longer than the longest round trip of the link (256 ``lclkN`` cycles, to
which the data queue is sized), so a flit sent before the sender saw the
fall never meets a new grant.

The first header that the sender puts on a link after ``linkN_up`` rises
must be a release marker carrying the epoch of the requests that follow. The
sender must send it as soon as ``linkN_up`` rises, even with no request to
send, because the bridge does not advance past the current epoch until that
link has passed a marker.

Dropped requests
~~~~~~~~~~~~~~~~

The ingress accepts or drops a request whole, its header and data flits
together. It drops, and counts in ``DROPSn``, a request that:

- finds no header credit, or, for a posted write or flag, no data credit
  held by the sender (an uncredited request consumes no credit, and an
  uncredited marker is dropped and counted like any other header). This
  rule comes before the two below, so an uncredited request that also leaves
  its line or comes before the first marker consumes no credit either;
- is not a marker and arrives before the first marker since ``linkN_up``
  rose (it consumes its credits, which are granted again);
- leaves its line (``addr[5:0] + count > 63``), for any kind but a marker;
  it consumes its credits, which are granted again, and for a posted write
  or flag the data flits that its chunk count gives (up to 5) are dropped
  with it.

A request that is still incomplete when ``linkN_up`` falls is dropped. It is
counted once when a disable takes ``linkN_up`` down, and not counted when a
link reset does. A drop is counted when its header is taken, an incomplete
request when ``linkN_up`` falls. A drop never changes the epoch state, and the requests after
it are handled normally.

As an uncredited request consumes no credit, the sender keeps every credit
that it held before sending it. A posted write sent with a header credit
but without a data credit leaves the header credit with the sender, which
uses it for its next header. The bridge does not grant that credit again,
because it still counts it as held.

Ordering
--------

The sender opens a new epoch by sending a release marker on every link that
is up. Markers carry the epoch number, which counts up by one for each
epoch and wraps from 255 to 0. Every request between two markers on a link
belongs to the first marker's epoch.

The bridge keeps the current epoch number, and each link the number of the
last marker that it passed. Two numbers are compared modulo 256 in a window
of 128: b is ahead of a when ``(b - a) mod 256`` is 1 to 127, and behind
when it is 128 to 255.

- Every request of an epoch, from all links, is issued before any request
  of a later epoch.
- The requests of one link are issued in the order in which they arrived.
- Within an epoch the links are served round-robin, as stated in the
  section Round-robin order below.
- A link is in the epoch check while its acknowledged enable is set or its
  queue holds a request. A link in reset is not in the check.
- A link that has left reset, or whose ``STATUS.UP[N]`` has risen, awaits a
  marker. A link whose ``CTRL.EN[N]`` is cleared and set again before
  ``STATUS.UP[N]`` falls stays in the epoch check with the number that it
  holds. Requests still queued from before keep the number that they were sent
  under. Once they have left, the link is unfinished whatever number it
  holds until its new marker passes, also while that marker is queued but
  not yet at the head.
- The current epoch advances by one when at least one link is in the check
  and every link in the check has passed a marker ahead of it. A request of
  the new epoch may be issued in the same cycle. The epoch advances at most
  once per cycle, so a run of marker-only epochs is passed at one per core
  cycle.
- After a core reset the bridge has no current epoch. Markers that reach
  a head are taken without the check below. Once every link in the epoch
  check has passed a marker, the current epoch becomes the earliest of
  their numbers (the one that no other is behind). Links can come up at
  different times and the sender may open an epoch in between, so the
  first marker to arrive is not always the earliest.
- A marker behind the current epoch is a protocol error. It is dropped and
  counted in ``EPOCH_ERRORS``, and the link keeps its previous number.
- The sender must keep fewer than 128 epochs open: a marker more than 127
  epochs ahead of the current one reads as behind.

Round-robin order
~~~~~~~~~~~~~~~~~

The bridge grants at most one request per core cycle, and the beats leave
the fabric port in the order of their grants. A link is eligible in a cycle
when the request at the head of its queue belongs to the current epoch and,
for a posted write or flag, its line has been staged. The bridge keeps the
number L of the link granted last. The grant goes to the first eligible link
in the order L + 1, L + 2, L + 3 and L, counted modulo 4. L becomes the
granted link, and it changes at a grant only.

- After a core reset L is 3, so link 0 has the first turn.
- A marker taken at a head, a link reset, a disable and a cycle without a
  grant leave L unchanged.
- In the cycle in which the epoch advances, the first request of the new
  epoch is granted by the same rule.
- No grant is made in a cycle that starts with two beats waiting for
  ``fab_ready``, one presented and one behind it in the skid register.

While every link holds requests of the current epoch whose last flit
arrived at least 11 core cycles earlier, and ``fab_ready`` stays high, every
link is eligible in every cycle. The links then follow each other on
``fab_hdr`` in strict rotation (0, 1, 2, 3, 0, and so on), one beat per
cycle.

Rate
----

The fabric port issues at most one request, with its line, per core cycle.
With all four links sending a flit every cycle (64 GB/s), the bridge keeps
pace only while requests average four flits or more. The rate is stated for
this traffic, on which the sustained test runs: full-line posted writes
(one header and four data flits each), with one marker on every link and
one flag on one link per epoch, in epochs of at least 16 writes per link.
It is stated with every ``LIMITn`` at its reset value of 0x4080. Under it
the ingress takes every flit that the sender offers, and the measured rate
of accepted flit bytes is at least 63.5 GB/s with all clocks at 1.0 GHz.
A lower limit caps a link at ``LIMITn.DATA`` writes per credit round trip,
so it lowers the rate once it no longer covers the round trip (see the
specification, section Queues and the credit round trip).

Requests of one or two flits (reads, short writes) are issued at up to one
per core cycle in total, so their flit rate is below the links' rate. The
sender is then slowed by credits alone.

Latency
-------

Without contention, with all clocks at 1.0 GHz and ``fab_ready`` high, the
last flit of a request is followed by ``fab_valid`` with that request within
11 core cycles.

Registers
---------

Registers are 32 bits wide. Unlisted bits and unlisted offsets read as 0,
and writes to them are ignored. Every register returns to its reset value
when ``rst_core_n`` is low. A link reset changes no register except
``STATUS`` and ``DISCARDSn``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0
     - [3:0] ``EN``: link enables, bit N for link N.
   * - 0x04
     - ``STATUS``
     - RO
     - 0xF0
     - [3:0] ``UP``: link N is up as the core side sees it (acknowledged
       enable set and the link out of reset). [7:4] ``RST``: link N is in
       reset or clearing. The clearing ends within 16 cycles of the slower
       clock after the reset ends. [15:8] ``EPOCH``: current epoch number.
       [16] ``EPOCH_VALID``: the current epoch has been taken from a
       marker.
   * - 0x08
     - ``ISSUED``
     - RW
     - 0x0
     - [31:0] Requests transferred on the fabric port, wrapping. A
       transfer at a ``clk_core`` edge is counted from the next edge on. A
       beat transferred at an edge at which ``rst_core_n`` is low is not
       counted. A write clears it.
   * - 0x0C
     - ``EPOCH_ERRORS``
     - RW
     - 0x0
     - [15:0] Markers dropped as behind the current epoch, saturating. A
       write clears it.
   * - 0x10 + 4N
     - ``LIMITn``
     - RW
     - 0x4080
     - [7:0] ``HDR``: header credit limit, 1 to 128. [14:8] ``DATA``: data
       credit limit, 0 to 64. A value above the maximum written to either
       field is stored as that maximum, and a 0 written to ``HDR`` is stored
       as 1. A write while ``CTRL.EN[N]`` is set is ignored.
   * - 0x20 + 4N
     - ``DROPSn``
     - RW
     - 0x0
     - [15:0] Requests dropped by link N's ingress, saturating. A write
       clears it.
   * - 0x30 + 4N
     - ``DISCARDSn``
     - RW
     - 0x0
     - [15:0] Headers (requests and markers) discarded from link N's queue
       by a link reset, saturating. A write clears it.

Access rules
~~~~~~~~~~~~

- A write takes effect at the end of its data phase. A read returns the
  register as it stands in its data phase, so a read right after a write to
  the same register returns the written value.
- A counter that is written and incremented in the same cycle is cleared and
  then incremented, so no event is lost.
- A change of ``CTRL.EN`` or ``LIMITn`` reaches link N by the configuration
  handshake, within 32 cycles of the slower clock. ``STATUS.UP`` shows the
  enable that the core side holds. It rises with the first handshake round
  that returns the enable, and falls only when a second consecutive round
  returns the disable, at least 4 and at most 64 cycles of the slower clock
  after ``linkN_up`` falls. By then every header that the link took before the
  disable has reached the core side. ``linkN_up`` rises only after a second
  round has delivered the enable, and after the quiet time, so the core side
  holds the enable before the sender's first marker can arrive.
- A write to ``LIMITn`` is judged against ``CTRL.EN[N]`` as it stands in
  the write's data phase, after every earlier write. A limit written in the
  transfer right after the one that clears the enable is therefore stored.
  It reaches the link in the round that delivers the disable or in a later
  one, so no credit is granted against it before ``linkN_up`` falls.
- If ``CTRL.EN[N]`` is cleared and set again before a handshake round has
  carried the disable, a limit written in between reaches the link while
  ``linkN_up`` stays high. The ingress then grants against the new limit at
  once. This is safe, because every limit fits its queue and queued entries
  count against it.
- As ``LIMITn.HDR`` is at least 1, the sender of an enabled link holds a
  header credit, or is granted one, once the link's header queue is empty.
  It can therefore always send the marker that the link awaits.
- ``DROPSn`` is brought up to date by the same handshake, which repeats
  while the link is out of reset. Drops in the last handshake round trip
  before a link reset can be lost.

Resets
------

Each reset can be asserted alone, at any time, also in mid-traffic.

``rst_core_n`` low
  Every register returns to its reset value, so every link is disabled.
  ``fab_valid`` is low from the first ``clk_core`` edge at which
  ``rst_core_n`` is low. A beat that is presented when ``rst_core_n``
  falls is still transferred at that edge if ``fab_ready`` is high, since
  ``fab_valid`` comes from a register and no input reaches it in the same
  cycle. ``ahb_hreadyout`` stays high, and every other queued request is
  lost. Every link's ingress is cleared
  through a request that the core side holds until the link side has
  acknowledged it, so a reset of a single cycle clears every link, and
  every ``linkN_up`` falls within 8 ``lclkN`` cycles of the reset's
  assertion. An AHB transfer whose address phase is in the first cycle
  after ``rst_core_n`` rises completes normally.

``lrstN_n`` low
  Link N's ingress is cleared at the next ``lclkN`` edge. From that edge
  ``linkN_up`` is low, no credit is granted and every flit is ignored. A
  request whose last flit was taken in the 4 ``lclkN`` cycles before
  ``lrstN_n`` falls can be lost without a count in ``DISCARDSn``. No request
  of link N is granted later than 2 ``lclkN`` cycles and 8 ``clk_core``
  cycles after ``lrstN_n`` falls. The core
  side clears that link's queue state, counts the headers it discards in
  ``DISCARDSn``, and removes the link from the epoch check, so the other
  links keep running. A request of the link that has already been granted
  into the output or skid register is still issued. ``CTRL`` and
  ``LIMITn`` are kept. When the reset
  ends and the clearing between the domains has completed, the
  configuration is sent again, and ``linkN_up`` rises after the quiet time
  if the link is enabled. A flit in the first cycle after ``lrstN_n``
  rises is ignored, because ``linkN_up`` is still low.

Link disable and rejoin
-----------------------

The sender must stop using a link before software disables it. When
``CTRL.EN[N]`` is cleared, ``linkN_up`` falls once the link side has taken
the change, within 34 cycles of the slower clock. Requests already queued on the link stay, and are issued in
their epochs. The link stays in the epoch check until its queue is empty.

When ``CTRL.EN[N]`` is set again, ``linkN_up`` rises after the quiet time.
The ingress grants credits only for the free entries, so requests still
queued are kept. Once its old requests have drained, the link is unfinished until its
first marker passes, so the merge waits for it while the sender sends that
marker.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several links have a request of the current epoch ready in one
       cycle.
     - One is issued per cycle, by the rule of the section Round-robin
       order.
   * - A flag on link A and writes of the same epoch on link B.
     - Not ordered: the flag and the writes are granted by the round-robin
       rule as each becomes eligible, so the flag can pass writes that were
       sent earlier on other links. The sender opens a new epoch to order
       them.
   * - Two requests on one link to the same address.
     - Issued in arrival order.
   * - A marker reaches the head of link A while link B still holds
       requests of the current epoch.
     - The marker is taken at once. Link A's later requests wait until
       link B has passed its marker.
   * - AHB write and counter increment in one cycle.
     - Cleared, then incremented.
   * - A write to ``LIMITn`` while the link is enabled.
     - Ignored.
   * - ``fab_ready`` falls in the cycle in which a request is granted.
     - The request is held in the skid register and issued later. No beat
       is lost or repeated.
