ldpc_dec sign-off runs
======================

The routed partition (run record ldpc_dec routed) was given to the whole
sign-off run twice, with the synthesized netlist, 6_final.def and 6_final.gds
of the flow as its files. Each run took about 15 minutes on eight jobs, 14 of
them in DRC.

First run
---------

The first run, on the layout of b38c773, ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 52 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0], scan_out[13], scan_out[14], scan_out[15] and 5 more
   FAIL  mutants      1 of 2 items passed, 328 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ldpc_dec: run once with --record, and commit it
   SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: mutants, electrical, record

The placer buffers every port before global placement, but the scan ports
are joined to their chains only after it, by the scan stitch. Their nets
therefore ran straight from the pin to the first flop's SCD and from the last
flop's Q to the pin. Hold repair had put delay cells on some of them, and the
10 ports listed were the rest. The stitch now puts a sg13g2_buf_1 at each
scan input and output pin as it joins the chain (flow/scan_stitch.tcl), and
detailed placement legalizes them with the other cells. The top uses the same
stitch, so its 16 scan ports got buffers too.

The mutant draw belongs to the partition bench and is listed as open in the
pending list. The record check needs a committed row, which the second run
wrote with --record.

Second run
----------

The second run, on the layout of 9b99072 with the scan ports buffered,
ended in SIGNOFF FAIL on the mutant draw alone, with the same five
survivors. Its row in the pending list was added while the run went on, so
the verdict will read SIGNOFF OPEN while nothing else fails. The run was made
with --record, and its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, func, slow (ns)
     - 1.737
     - 1.760
   * - Hold slack, func, slow (ns)
     - 0.172
     - 0.192
   * - Setup slack, func, fast (ns)
     - 2.791
     - 2.835
   * - Hold slack, func, fast (ns)
     - 0.030
     - 0.058
   * - Hold slack, shift, fast (ns)
     - 0.030
     - 0.088
   * - Clock latency, slow (ns)
     - 1.509
     - 1.494
   * - Clock skew (ns)
     - 0.132
     - 0.145
   * - Port register skew from the mean, slow (ns, limit 0.5)
     - 0.073
     - 0.072
   * - Clock pin slew, typical (ps, limit 150)
     - 62.4
     - 62.8
   * - Ports without a buffer
     - 10
     - 0
   * - Router violations, DRC markers, LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop, worst rail (%, limit 1.5)
     - 0.066
     - 0.080
   * - Power (mW)
     - 36.06
     - 35.96
   * - Placed cells, without fill
     - 21,771
     - 21,801
   * - Cell area without SRAMs (um2)
     - 489,429
     - 489,507
   * - Utilization (%)
     - 58.6
     - 58.6

Not checked
-----------

The runs leave out the density rules of the DRC deck and compare the netlist
with the RTL only with ``scan_en`` low. The drop is static, fed at the
partition's own TopMetal1 pins, so the top's share of the drop and its feed
points are not in it. The activity for power comes from a run without cell
delays. Neither run checks the partition's views against the top or flat
timing across both levels.
