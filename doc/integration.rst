Integration notes
=================

The ordered channel bridge is a flat block with 20 SRAM macros. It takes
four die-to-die links on its south edge and issues their requests in epoch
order on a fabric port on its north edge, and it is configured through an
AHB-Lite slave on its west edge. The outline, fixed at RTL freeze, is
213.84 x 108.00 um, with the core 1.08 um inside the die on every side. The ports and registers are
specified in "Interface of the ordered channel bridge", and the design,
floorplan and clocking in "Specification of the ordered channel bridge".
These notes state what the chip around the block must provide.

Pins
----

Every signal pin is on M4 (west edge) or M5 (south and north edges), and
the supply pins are the block's M9 straps. Buses are laid out in bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span (um from the die's corner)
   * - South
     - Link N, centred on slice N's data channel: ``linkN_flit[63:0]``,
       then ``lclkN``, ``lrstN_n``, ``linkN_valid``, ``linkN_up``,
       ``linkN_hdr_credit``, ``linkN_data_credit``, then
       ``linkN_flit[127:64]``, west to east at a pitch of 0.096 um
     - x 14.0 to 26.8 (link 0), 67.6 to 80.3 (link 1), 133.5 to 146.2
       (link 2), 187.0 to 199.8 (link 3)
   * - North
     - Fabric port, west to east at a pitch of 0.288 um: for each byte 0 to
       31 its eight ``fab_data`` bits and then its ``fab_be`` bit, then
       ``fab_valid``, ``fab_ready`` and ``fab_hdr[0]`` to ``fab_hdr[63]``,
       then bytes 32 to 63 in the same form
     - x 14.6 to 199.2
   * - West
     - North to south at a pitch of 0.144 um: ``ahb_hsel``, ``ahb_haddr``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
       ``ahb_hready``, ``clk_core``, ``rst_core_n``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``, ``scan_en``, ``test_mode``,
       ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``, each bus from bit 0
     - y 99.8 down to 79.5 (``clk_core`` at 89.44)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Edge
   * - ``clk_core``
     - 1.0 GHz
     - The clock of the fabric port and of the AHB-Lite master
     - West
   * - ``lclk0`` to ``lclk3``
     - 1.0 GHz nominal
     - PHY module N, asynchronous to ``clk_core`` and to each other
     - South, beside link N

A link clock may run up to 0.5% above 1.0 GHz, or slower, down to a
quarter of the ``clk_core`` frequency, and may change its frequency only
while its ``lrstN_n`` is low.

The block divides no clock and generates none. ``lclkN`` must run
from the write that sets ``CTRL.EN[N]`` until ``STATUS.UP[N]`` reads 0
after the write that clears it, and while ``lrstN_n`` is low, because the
clearing of the link and the two handshake rounds of a disable are carried
by flip-flops of its own domain. A link whose clock stops earlier stays in
the epoch check and holds the other links at the next epoch until a core
reset.

Resets and sequencing
---------------------

``rst_core_n`` is the AHB-Lite HRESETn. It must be asserted and released
synchronously to ``clk_core``, and a single cycle is enough. Each
``lrstN_n`` can be asserted at any time and released at any time, because
the block synchronizes its release. Any reset can be asserted alone, also in
mid-traffic, and the resets can be released in any order.

At power-up every clock must run and every reset must be low for at least
one rising edge of its clock. A link comes up when both its side and the
core side are out of reset and cleared, it is enabled, and ``linkN_up`` has
been low for the quiet time of 512 link cycles. The first AHB-Lite transfer
may start in the cycle after ``rst_core_n`` rises.

Link senders
------------

The sender at the far end of each link must keep the rules below. The
bridge detects and counts some breaches (see the interface, section Dropped
requests), but the order of requests is kept only if all of them hold.

- Send a header only against a header credit and a posted write or flag
  only against a data credit as well. Hold no credits while ``linkN_up`` is
  low, discard all credits when it falls, and start from none at each rise.
- Send a release marker carrying the current epoch as the first header
  after each rise of ``linkN_up``, at once, even with no request to follow.
- Open each epoch by sending a marker on every link that is up. Epoch
  numbers count up by one and wrap from 255 to 0.
- Keep fewer than 128 epochs open.
- Keep the round trip of each link, from a credit pulse at the pin to the
  flit sent against it at ``linkN_valid``, within 256 link cycles.
- Keep every request within one 64-byte line, and put no other flit of the
  link between the data flits of one request.
- Stop using a link before software disables it.

Software sequences
------------------

Bring-up
~~~~~~~~

#. After ``rst_core_n`` rises, every link is disabled and its limits are 128
   headers and 64 line slots.
#. Write ``LIMITn`` for any link that needs lower limits.
#. Write ``CTRL.EN`` with the links to be used.
#. Poll ``STATUS.UP``. A set bit shows that the link side has taken the
   enable. ``linkN_up`` follows after the quiet time, and the sender then
   starts with a marker.

Changing limits
~~~~~~~~~~~~~~~

#. Have the sender stop using link N.
#. Clear ``CTRL.EN[N]`` and wait for ``STATUS.UP[N]`` to read 0.
#. Write ``LIMITn``. A write while ``CTRL.EN[N]`` is set is ignored.
#. Set ``CTRL.EN[N]`` and wait for ``STATUS.UP[N]``.

Requests still queued on the link are kept and count against the new
limits.

Disabling and rejoining a link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To take a link out of service, have the sender stop using it, then clear
``CTRL.EN[N]``. Its queued requests are still issued in their epochs. To
rejoin it, set ``CTRL.EN[N]``. The bridge holds the epoch advance until the
link's first marker has passed, so enabling a link can pause ordered traffic
on the other links for up to the quiet time and one round trip of the link,
about 0.8 us.

Recovering a link by its reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Assert ``lrstN_n`` with ``lclkN`` running. ``linkN_up`` falls and
   ``STATUS.RST[N]`` is set. The other links keep running.
#. The requests queued on link N are discarded and counted in
   ``DISCARDSn``. ``CTRL`` and ``LIMITn`` are kept.
#. Release ``lrstN_n``. The bridge sends the configuration again by itself,
   and if the link is enabled ``linkN_up`` rises after the quiet time.
#. Read ``DROPSn`` and ``DISCARDSn`` to learn what was lost. Drops in the
   last handshake round trip before the reset can be missing from
   ``DROPSn``.

The sender must treat every request that it sent on link N before the fall
of ``linkN_up`` as possibly lost.

Reading counters
~~~~~~~~~~~~~~~~

``ISSUED`` wraps, so it is best read twice and the difference taken, without
clearing it. ``EPOCH_ERRORS``, ``DROPSn`` and ``DISCARDSn`` saturate, and a
write clears them. Events between the read and the clearing write are lost,
so the write should follow the read directly. ``STATUS.EPOCH`` and
``STATUS.EPOCH_VALID`` show the epoch being issued.

Fabric port
-----------

A beat is transferred at a rising edge of ``clk_core`` at which
``fab_valid`` and ``fab_ready`` are both high. ``fab_ready`` may change in any
cycle and may depend on ``fab_valid``, because no path inside the block
leads from ``fab_ready`` to an output in the same cycle. The fabric must
take every beat in finite time, since later epochs wait behind it. Beats are
issued in epoch order, and the fabric keeps whatever order between them its
own protocol requires. ``fab_hdr`` is the header as received, with the tag
in bits 15:8 unchanged.

Port timing and loads
---------------------

The port budgets are given in the specification, section Timing budgets at
SS, and count from the mean clock arrival at the block's port registers.
Every output is timed with a load of 5 fF, which assumes that the receiving
input lies within about 20 um of the pin. Every input, the clocks included,
is assumed to be driven by a cell as strong as ``BUFx4_ASAP7_75t_R``. Links
enter on the south edge in link order, link 0 westmost, facing the PHYs.

Power
-----

The M9 straps of the block are its supply pins, VDD and VSS alternating
every 2.7 um. The parent's power straps must run east to west over the
block, one VDD and one VSS strap in every band of 21.6 um of the core's
height (the VDD strap 5.4 um and the VSS strap 16.2 um above the bottom of
the band, the core starting 1.08 um above the die's south edge), and join
every M9 strap of their net that they cross. From those crossings the
block meets a static drop of 2% of the supply at the power of its
sustained workload, with each register file at its Liberty view's 5.56 mW
(run r31b: 1.28%, 8.96 mV, at 134.1 mW). Fed at the north and south
edges alone it cannot: the specification (Power grid) gives the figures.
The drop of the parent's grid up to the crossings is the parent's own
share of the chip's limit. M8 and M9 over the block belong to its grid,
and no parent signal crosses the block.

Test mode
---------

In functional operation ``scan_en`` and ``test_mode`` are held low. In test
``test_mode`` is high and every clock runs at up to 200 MHz; ``scan_en`` is
high to shift and low to capture. It changes between 0 and 2.0 ns after a
rising edge of the clocks, counted like the other port budgets from the
mean clock arrival at the block's registers. Each of the 16
chains runs from ``scan_in[i]`` to ``scan_out[i]`` within one clock domain,
so the five clocks need no phase relation during shift. With ``test_mode``
high the link resets bypass their synchronizers and act directly, and the
clock gates are open while ``scan_en`` is high. The chains exist only in the
netlist after scan insertion, and the RTL ties ``scan_out`` low.

Changes after release
---------------------

Release 1.2 was release 1.1's final database with one register change made
by ECO. Release 1.3 changes the placement of every synchronizer, which an
ECO that keeps the placement cannot do, so it is laid out by the whole flow
(``make finish``). The ECO flow of release 1.2 is kept in
``eco/release-1.2``, outside the build and CI, and runs at commit 5ce3996.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final
database of the flow (``6_final.odb`` and ``6_final.gds``), and runs the
flow first if that database is out of date. Every view is written by the
tools from the database, and a step that fails or leaves a file missing or
empty stops the target. The views are not committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Leaves out
   * - Layout
     - ``ocb.gds``
     - The flow's own GDS, copied unchanged
     - The register files. The platform has no layout of
       ``fakeregfile_128x64``, so its 20 instances are empty cells.
   * - Abstract
     - ``ocb.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the M9 straps
       given as supply pins only
     - The shapes on M1 to M8, which are one obstruction a layer over the
       block. No antenna figures.
   * - Timing models
     - ``ocb_SS.lib``, ``ocb_TT.lib``, ``ocb_FF.lib``
     - ``write_timing_model``, one session a corner, on that corner's
       parasitics with the func constraints and propagated clocks
     - The shift mode, every path inside the block (the crossings
       included), on-chip variation derates and clock uncertainty
   * - Netlist
     - ``ocb.v``
     - ``write_verilog``
     - Fill, decap and tap cells, which have supply pins only
   * - Power-connected netlist
     - ``ocb_pwr.v``
     - ``write_verilog -include_pwr_gnd``
     - Nothing
   * - Parasitics
     - ``ocb_SS.spef``, ``ocb_TT.spef``, ``ocb_FF.spef``
     - ``extract_parasitics`` with the platform's extraction rules, in the
       corner's session
     - Supply nets
   * - Constraints
     - ``ocb_func.sdc``, ``ocb_shift.sdc``
     - ``write_sdc`` after the mode's own SDC is read on the final database,
       with the three corners and their parasitics loaded
     - Nothing of the mode

The supply pins of the abstract are the 39 M9 straps of ``VDD`` and the 39
of ``VSS``, and M9 carries no obstruction. M8 belongs to the block's grid
and has no pin. The signal pins lie on M4 (west edge) and M5 (north and
south edges) and are reached from outside the outline, because the
obstruction of their layer covers them too. The obstructions end 1.08 um
inside the east edge, where the block draws nothing. Before the abstract is
accepted, ``flow/scripts/views_lef_check.tcl`` holds it to the database:
size, every pin with its direction and shapes, every feed point of the
parent's straps (section Power) on a pin of its net, and an obstruction
over every cell and wire on each of M1 to M8.

The timing models are written from the func constraints without
``set_driving_cell``, because the tool would count the driver's delay,
20 to 30 ps at SS, into every arc of the clock ports. The models hold the clock
insertion of each clock as its clock tree path, setup and hold arcs of the
inputs, and clock-to-output arcs of the outputs. ``scan_en`` and
``test_mode`` are held low in the func mode and have no arcs. The only arc
of ``lrstN_n`` is a setup arc from the recovery check of its reset
synchronizer. Its removal is not timed, because the release is
synchronized. The parent adds
its own derates and uncertainty. The register files have a typical view
only, so every figure that passes through them is an estimate.

The kit has one set of extraction rules, so the three SPEF files carry the
same resistance and capacitance. The constraints of each mode count every
port budget from a register clock pin inside the block, the one nearest the
mean clock arrival at all three corners, so the parent reads them in the
block's own scope.

The offset table of the clock tree is handed over with the views. It is
kept with the record of the run whose database the views are made from.

Measured clocks
---------------

Run r31b (release 1.3, ``scripts/measure.sh`` on the sign-off's extracted
parasitics): ``clk_core`` 316.4 ps of insertion at SS (mean 265.2 ps over
8,602 flip-flops; the target is 350) and 220.5 ps at FF, 76.2 ps of skew at
SS and 69.4 ps at FF (at most 80); ``lclk0`` to ``lclk3`` 122.4 to 185.6 ps
of insertion and 11.0 to 41.8 ps of skew at SS, 77.6 to 129.8 ps and 10.4
to 42.2 ps at FF. Sign-off read a clock slew of 20.9 ps at TT and a port
skew of 29.7 ps at most in the func mode. The register files' clock pins
are scheduled offsets (``doc/offsets.rst``), the largest 49.7 ps. The skew
of ``clk_core`` has little margin: it was 96.5 ps in run r26, whose tree
was built by the same steps, since the global routes move its arrivals by
about 9 ps a flip-flop from one route to the next. A parent balancing its
tree to the block should take the latency from the timing models of the
release run.

Open items
----------

The README gives the sign-off verdict of each release. These stand as
known limits of the hand-off:

- a change after release needs a run of the whole flow; the ECO flow of
  release 1.2 kept a released placement and is no longer in the build;
- the swap ECO of the full flow still routes without the change ECO's
  handling of the clock nets' non-default rule, so it adds no buffer;
  slew misses are closed before detailed routing instead;
- the register files have a typical view only and no layout, so their
  timing is an estimate and the GDS holds them as empty cells.
