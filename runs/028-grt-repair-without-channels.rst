Repair after global routing without the bank channels
=====================================================

Run 028 is run 026's tree (the trunk of ee0614f on run 023's placement, ``RETX_BANK_CHANNELS=0``)
through global routing with the repair after it (``RETX_GRT_REPAIR=1``), at 6 threads. It is the
comparison for run 027, and its figures stand in the table of
`run 027 <027-channels-trunk-grt-repair.rst>`_. The slew repair alone took the design from
-559.7 ps (run 026's probe of the same global route) to -375.5 ps, and the timing repair to
-291.0 ps; the probe after the stage read -291.1 ps (TNS -842,972 ps, 9,110 endpoints), against
-173.4 ps for run 027. The worst endpoint through most of the repair was
``u_record_intake.lookup_aux[11]``.
