======================
retx_slice integration
======================

``retx_slice`` is one flat hardened block for the NIC top, placed eight times,
each with ``CONNECTIONS`` hardware connections (32, see the specification). It
is built on ASAP7 with the seven-layer stack, in which signals and the power
grid share M1 to M7, and the GDS has no shape on V7, M8, V8 or M9.

Hand-off views
==============

``make views`` builds every view from a clean checkout with the installed
tools, running the flow first wherever its results are missing, and writes the
views into ``build/flow/views/``. Each view comes from the routed database of
the flow's last run in that folder. The README's status table names the run
behind each figure, and no view is signed off.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - contents
   * - GDS
     - ``retx_slice.gds``
     - the routed block on the seven-layer stack
   * - netlist
     - ``retx_slice.v``
     - the final Verilog netlist of the routed block, scan chains stitched
   * - LEF abstract
     - ``retx_slice.lef``
     - outline, pins on their edges, and obstructions on M1 to M7 for the NIC
       top in the same seven-layer stack
   * - Liberty
     - ``retx_slice_slow.lib``, ``retx_slice_typical.lib``,
       ``retx_slice_fast.lib``
     - one timing model per corner (SS, TT, FF), each written in its own
       session with only that corner's libraries loaded, from the routed
       database with its parasitics and the ``func`` constraints, without the
       ports' driving cells and with no clock source latency
   * - SPEF
     - ``retx_slice_slow.spef``, ``retx_slice_fast.spef``
     - parasitics extracted from the routed layout. The kit has one extraction
       model, so both files hold the same extraction under the two corner
       names
   * - SDC
     - ``retx_slice_func.sdc``, ``retx_slice_shift.sdc``
     - one file per mode, from ``constraints/func.sdc`` and
       ``constraints/shift.sdc``
   * - trim script
     - ``flow/trim_platform.tcl``
     - the build-time script that copies the platform and removes V7, M8, V8
       and M9 from its technology LEF, track set-up, RC set-up and global-route
       adjustments. Every flow run uses the trimmed copy
   * - SRAM power figures
     - this document
     - the figures below, which are estimates

The NIC top must use the same trimmed stack. The abstract obstructs M1 to M7
over the whole block except at its pins, so with no layer above M7 the top
routes around the block, never over it.

Interfaces
==========

Every port is registered, with budgets of 450 ps (west), 550 ps (east),
500 ps (south) on the core clock and 1,330 ps on the fabric clock (north). The
interface specification gives each port, register and ordering rule.

The transmit builder (west) hands in one record per sent packet and takes
rebuild descriptors. It must:

* number a new packet of a connection only while that connection's
  ``rec_ring_full`` bit is low, and have at most four numbered packets of that
  connection whose records it has not yet handed in,
* number the new packets of a connection consecutively, skipping no number,
  and hand their records in in that order,
* take a descriptor of a connection only after handing in every record it has
  numbered for it, and number nothing of that connection until it samples
  ``rbd_pn`` six edges after the handshake,
* put the pointer that came on ``rbd_buffer`` into the rebuilt packet's
  record,
* stop using a connection before it is cleared.

The receive parser (east) sends the beats of one frame in a row, with gaps and
ranges saturated at 0xFFFF and the ACK delay scaled to time-base units (one
unit is eight core cycles, 8.89 ns). An ACK that comes less than three cycles
after its packet's record is dropped, which a real round trip never allows.

Pointer release and byte reports (south) go to the buffer manager and to
congestion control. Both must accept traffic steadily, because the slice's
FIFOs there are 32 pointers and 16 reports deep. The pointer of a lost packet
does not come back on ``rel_``. It goes to the builder with the rebuild
descriptor and returns in the rebuilt packet's record.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - hook-up
   * - ``core_clk``
     - 900 MHz, 100 MHz in shift. Enters at the middle of the north edge.
       The tree inside has at most 350 ps of insertion and 80 ps of skew at
       the slow corner.
   * - ``hclk``
     - 300 MHz fabric clock, asynchronous to ``core_clk``, 100 MHz in shift.
       Serves only the AHB-Lite slave.
   * - ``core_rst_n``
     - Synchronous to ``core_clk``, active low, at least 16 core edges long.
       A core reset releases no buffer pointer, so the buffer manager must
       take back every buffer handed in before it.
   * - ``hresetn``
     - Synchronous to ``hclk``, active low, at least 4 fabric edges long.
       Either reset may be applied alone.
   * - ``scan_en``
     - Common to both domains, 1 in shift. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - 17 chains. Chains 0 to 15 are on ``core_clk`` and chain 16 on
       ``hclk``, each shifted at 100 MHz.

Both resets are applied at power-up, and ``hclk`` runs whenever ``core_clk``
runs. After a core reset the chip's software reads ``STATUS.core_ready`` before
it touches any core-domain register. Each hardware connection is cleared
through ``CLEAR`` before it is given to a new QUIC connection.

Power grid and bumps
====================

The block has one supply pair, VDD and VSS, with no power domains. Rails run
on M1 and M2 and straps on M5, M6 and M7, with M6 and M7 at 15 to 20% of each
layer per net. The package's bumps lie on a 40 um grid with VDD and VSS
alternating as a checkerboard, and the block is fed at M7 from the bumps over
it. The bump list is written by a script from the die size, which is fixed at
RTL freeze. The drop limit is 3% of the supply per rail at
the typical corner, and it covers the block alone. A drop in the top's own
grid adds to it, so the top's share must be agreed separately.

.. table:: SRAM power for the drop analysis (estimates)

   =====================  =======  =====  =======
   macro                  each     count  total
   =====================  =======  =====  =======
   ``fakeram_256x128``    3.5 mW   9      31.5 mW
   ``fakeram7_64x256``    3.0 mW   1      3.0 mW
   ``fakeram_256x64``     2.0 mW   2      4.0 mW
   =====================  =======  =====  =======

These figures are estimates. The macros have only an abstract and a typical
timing view, so any power or drop figure that rests on them is an estimate
too.

What exists
===========

The repository holds the specification, the interface specification, the
design review, the protocol models, this document, the sign-off configuration
and the design description, with the RTL of every unit and the self-checking
testbench with its reference model and twelve declared runs. The Murphi message
and pipeline models pass. The flow covers the trimmed platform, synthesis, scan
insertion, floorplan, placement, clock tree, routing, the finishing steps and
the hand-off views above.

The README reports the routed layouts that the flow has produced and lists
every target against its measured figure, naming the run and commit behind
each. None of them is signed off. The latest full sign-off run (run 043)
was stopped before its verdict; timing, DRC and LVS are among its failing
checks, and routing did not report. The latest layout (run 044) still breaks
the kit's rules where the detailed router left violations, in the tops of the
bank channels; each is listed in the README.
