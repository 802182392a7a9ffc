Idle power of run 015
=====================

The own ``power_ratio`` check on run 015 read 16.60 mW of standard-cell power in the workload's
idle window against 26.38 mW at full load, 62.9% against the specification's 15%. The idle
window is 2,500 core cycles (12,111 to 14,891 ns) with no records, no ACKs and every connection
armed with a far PTO. The full-load window is 826 to 11,301 ns. We repeated the check's power
step instance by instance on exactly its inputs, so the figures below add up to its own.

Inputs
------

- Database and parasitics of run 015: ``6_final.odb`` and ``6_final.spef`` of its results.
- Cell-level VCDs of both windows, written by ``power_ratio.sh`` on ``6_final.v`` and renamed by
  ``vcd_instances.py``: ``idle-cells.vcd`` and ``load-cells.vcd`` in the check's work folder.
- Corner and constraints as the check reads them: ``scripts/load_design.tcl`` with the kit's TT
  Liberty, ``constraints/func.sdc`` and propagated clocks, then ``read_vcd -scope
  power_dump/bench/dut``. Every one of the 657,217 pins is annotated from the VCD in both windows.
- Flop clock sources of ``6_final.v`` and of a synthesized netlist of the frozen RTL
  (``1_2_yosys.v`` of the CI build of fbdc9d8, whose ``rtl/`` is identical to 28a1138's), traced through buffers and inverters to a gate or a port as
  ``cell_mix.py`` does. They give 20,394 and 22,018 gated flops, the figures of that check and of
  the synthesis of 28a1138.

``report_power`` gives the check's figures to the last digit::

    Group                    Internal    Switching      Leakage        Total
    Sequential           3.217536e-03 1.457630e-06 6.677623e-05 3.285770e-03   7.0%
    Combinational        1.703867e-04 2.125631e-04 3.288551e-04 7.118048e-04   1.5%
    Clock                6.113236e-03 6.308738e-03 1.781957e-04 1.260017e-02  26.7%
    Macro                2.905513e-02 0.000000e+00 1.546800e-03 3.060193e-02  64.8%
    Total                3.855644e-02 6.522757e-03 2.121580e-03 4.720078e-02 100.0%

Total less Macro is 16.599 mW. Of that, 9.50 mW is internal power, 6.52 mW switching and
0.57 mW leakage. At full load the groups read 5.75 mW sequential, 6.74 mW combinational and
13.90 mW clock.

Where the power goes
--------------------

About 95% of the idle figure is the core clock distribution, which runs at full rate whatever the
logic does. The clock tree of run 015 is a flat trunk of 344 BUFx16f_ASAP7_75t_SL from the clock
pin to 256 cluster buffers. Under them stand 3,373 gate copies (ICGx4_ASAP7_75t_SL), 331 leaf
drivers (BUFx4f) for the 2,716 ungated flops, and 12 SRAM clock drivers. Trunk, leaf drivers and
SRAM drivers draw 10.13 mW in both windows. With this tree they alone are 38% of the full-load
figure, however well the gates work.

The gate copies are the largest single cause. The tree script splits each of the 296 core-clock
gates into copies of at most 16 flops within 25 um, which gave 11 copies per gate with a median
of 4 flops each. The intake alone has 2,157 copies for 9,062 gated flops, because its
per-connection registers are spread over the die. Every copy's clock pin (2.35 fF, against
0.49 fF for the clock pin of an SDFHx1) stays on the trunk whether the gate is open or not.
Together they are 7.9 pF of the 8.3 pF that the cluster buffers drive, and 3.50 mW of the
5.23 mW of trunk switching. A closed copy costs 0.71 uW itself and 1.04 uW of trunk switching,
as much as one and a half clocked flops. In the idle window 3,208 of the 3,373 copies are closed
and still draw 5.6 mW this way.

The 2,716 ungated flops take 3.07 mW in their own clock pins (1.13 uW each) and 1.68 mW in their
leaf drivers. Most of them are in the range walker (1,054), the RTT estimator (480), the loss
detector (463), the intake (337) and the renumberer (268).

Data activity in the idle window is small. Only the loss detector's ``u_job_gate`` (54 copies,
455 flops, enable high in 9.5% of the cycles, the deadline scan) and the RTT estimator's
``u_op_gate``, ``u_read_gate`` and ``u_compute_gate`` (about 1% of the cycles, the detector's
reads) open, and 473 flops change state (``u_loss_detector.g_conn[*].deadline_q``, ``state``,
``time_copy``, ``arm_next``, the estimator's ``detector_*`` and the low bits of
``time_registered``). The logic behind them draws about 0.04 mW. The one activity that does not
belong to the design's idle state comes from the bench. It drives the 390 bits of the record and
ACK buses with about one toggle every two cycles while ``rec_valid`` and ``ack_valid`` are low,
and ``hwdata`` and ``haddr`` change every other fabric cycle with ``htrans`` idle. This stops at
the input registers, whose gates are closed, but their port buffers, 426 hold buffers on those
paths and the registers' D pins take about 0.46 mW (2.8%).

.. list-table:: Standard-cell power of run 015 by class of instance (mW, TT)
   :header-rows: 1

   * - Class
     - Cells
     - Idle internal
     - Idle switching
     - Idle leakage
     - Idle total
     - Full load total
   * - Trunk cluster buffers
     - 256
     - 2.057
     - 4.436
     - 0.013
     - 6.506 (39.2%)
     - 6.506
   * - Trunk root and upper levels
     - 88
     - 0.925
     - 0.799
     - 0.005
     - 1.728 (10.4%)
     - 1.728
   * - Gate copies, closed in the window
     - 3,208 (idle), 187 (load)
     - 2.128
     - 0.000
     - 0.145
     - 2.273 (13.7%)
     - 0.132
   * - Gate copies, open in the window
     - 165 (idle), 3,186 (load)
     - 0.117
     - 0.015
     - 0.007
     - 0.140 (0.8%)
     - 3.579
   * - Leaf drivers of ungated flops
     - 331
     - 0.760
     - 0.915
     - 0.005
     - 1.679 (10.1%)
     - 1.679
   * - SRAM clock drivers
     - 12
     - 0.081
     - 0.134
     - 0.001
     - 0.215 (1.3%)
     - 0.215
   * - Fabric clock buffers and gates
     - 47
     - 0.045
     - 0.010
     - 0.004
     - 0.059 (0.4%)
     - 0.059
   * - Ungated flops
     - 2,716 and 5 on the fabric clock
     - 3.066
     - 0.001
     - 0.007
     - 3.074 (18.5%)
     - 3.083
   * - Gated flops, clocked in the window
     - 1,536 (idle), 18,400 (load)
     - 0.052
     - 0.000
     - 0.005
     - 0.057 (0.3%)
     - 2.622
   * - Gated flops, stopped in the window
     - 18,858 (idle), 1,994 (load)
     - 0.100
     - 0.000
     - 0.055
     - 0.155 (0.9%)
     - 0.042
   * - Hold buffers
     - 4,902
     - 0.053
     - 0.049
     - 0.002
     - 0.103 (0.6%)
     - 0.120
   * - Repair and port buffers
     - 17,196
     - 0.107
     - 0.155
     - 0.060
     - 0.322 (1.9%)
     - 3.682
   * - Other logic
     - 131,670
     - 0.011
     - 0.009
     - 0.267
     - 0.287 (1.7%)
     - 2.937
   * - All standard cells
     -
     - 9.501
     - 6.523
     - 0.574
     - 16.598
     - 26.384

The classes are taken from instance names (``clock_trunk_*``, ``core_clk_leaf_driver_*``,
``*_clock_driver``, ``hold*``) and masters. Their sum is 1 uW below ``report_power``, and the
delay buffers of the fabric tree fall in the clock group there.

The tree, the gates and the flops draw 15.82 mW in the idle window. Shared out by the clock-pin
load that each unit hangs on the trunk, the intake carries 7.36 mW of it (5.09 mW of that is
trunk), the range walker 3.35 mW, the loss detector 1.50 mW, the RTT estimator 1.02 mW, and the
other units and the SRAM drivers 2.59 mW together.

With the clock gates of 28a1138
-------------------------------

The frozen RTL puts 1,624 more flops behind gates: the walker's owed counters and its frame,
evaluation, house, waiting and sample registers, the intake's commit registers and the RTT estimator's compute
registers. An RTL run of the frozen design's bench (workload, seed 1, same windows) counted every gate's
enable. Those of ``u_owed_gate``, ``u_data_gate``, ``u_house_gate``, ``u_waiting_gate``,
``u_commit_gate`` and the walker's stage gates stay low through the whole idle window, and that
of ``u_compute_gate`` is high in 24 of 2,500 cycles. The loss detector's ``u_job_gate`` reads
9.5% there too, as in the netlist run. On run 015's tree, with the closed-gate figures measured
above and as many flops per copy as in run 015, the estimate is:

.. list-table:: Run 015 and an estimate with the gates of 28a1138 (mW)
   :header-rows: 1

   * - Figure
     - Run 015
     - With 28a1138, estimated
   * - Flops behind clock gates
     - 88.2%
     - 95.3%
   * - Idle window
     - 16.60
     - 14.20
   * - Full-load window
     - 26.38
     - 24.85
   * - Idle to full load
     - 62.9%
     - 57.1% (56.9% to 57.3% for 105 to 408 new copies)

The 28a1138 gates take the design past the specification's 90% of flops gated, but they leave the
ratio far above 15%, because they do not touch the trunk and the gate copies.

What would bring idle toward 15%
--------------------------------

At a full load of about 25 mW, 15% is about 3.7 mW of idle power, less than half of what the
trunk alone draws now. These figures are arithmetic on run 015's split and no run has tested
them.

- Gates in front of whole units (RTL and architecture). A gate per unit at the top of the trunk,
  with a registered busy signal as its enable, would stop the trunk branches of the intake, walker,
  ACK buffer, release report, banks, renumberer and AHB registers in idle. The loss detector, the
  RTT estimator and the time register must keep running with armed timers, and they account for
  2.6 mW of the idle figure with their trunk share. With the SRAM drivers, the remaining logic
  and leakage, idle would come to about 4 mW (16%). No other change here comes near the target
  on its own. It needs a wake-up rule at the registered ports (a record or ACK must find its
  input register clocked), a review of that latency against the specification's turnaround, and
  a tree that is built per gated unit.
- Fewer gate copies (flow). Placing each gate's flops together and putting a small buffer tree
  behind one gate, rather than copying the gate down to groups of four flops, would take most of
  the 5.9 mW that the copies cost in idle (2.41 mW in the gates, 3.50 mW of trunk switching at
  their clock pins) and let the trunk buffers shrink. It moves each gate's clock pin further ahead
  of its flops, so the gate enables, already the worst setup endpoints after the tree, lose about
  one more buffer stage.
- Gates on the 1,092 flops that the frozen RTL still clocks straight from the trunk (RTL). At
  most about 1.9 mW in idle, less the new copies, and part of them (``u_loss_detector.elapsed``,
  ``time_copy``, ``pto_base``) runs in idle anyway.
- Stable data inputs in the idle window (bench). This is 0.46 mW, and whether the specification's
  idle lets the data inputs toggle is a question for the bench's owner rather than for the
  design.

Not checked
-----------

Only TT was read, as the check reads it. No glitch power is included, because the simulation has
no delays. The estimate for 28a1138 keeps run 015's placement, trunk and trunk-buffer sizes and
leaves out the enable logic that the gates replace. It has not been checked on a netlist of the
frozen RTL, since none has been placed and routed. The SRAMs draw 30.60 mW in the idle window
against 30.64 mW at full load in their estimated views, because their clocks are never gated.
They are outside the ratio and were not analysed further.
``report_power -highest_power_instances`` stops in this OpenROAD build on a missing helper
(``invalid command name "highest_power_instances"``), so the list of the highest instances was
made from the per-instance figures.

Commands
--------

The breakdown repeated the check's power step in OpenROAD (``scripts/load_design.tcl``, then
``read_vcd`` and ``report_power`` with per-instance figures) for each window, two threads,
5 to 7 min at a peak of 4.1 GB each. The classing of instances, the flop clock sources, the
unit shares and the estimate for 28a1138 were made by short analysis scripts outside the
repository, which are not committed. The enable counts came from an RTL run of the bench
(``+test=workload``, seed 1) with a counter module bound to the gates' enables.
