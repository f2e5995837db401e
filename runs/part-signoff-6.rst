part-signoff-6: the partition fed at the denser landings of the top's new grid
==============================================================================

The top's M8 straps now cross the partitions every 5.4 um for each rail in place of 10.8 um, so the landing points that the top's flow writes for the partition doubled (720 for VDD and 690 for VSS). The partition's layout did not change. The whole sign-off ran again with ``--record``::

   PASS  ir           2 of 2 items passed, 485 s
           note: static, with ideal supplies: VDD at the 720 points of power.sources; VSS at the 690 points of power.sources
   SIGNOFF PASS pvpu_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== ================ ================
Figure                              part-signoff-5   part-signoff-6
=================================== ================ ================
drop, VDD                           0.54%            0.354% (2.48 mV)
drop, VSS                           0.54%            0.397% (2.78 mV)
setup slack, func SS                +14.8 ps         +14.8 ps
hold slack, func FF                 +10.3 ps         +10.3 ps
power (workload)                    40.0 mW          40.0 mW
=================================== ================ ================

The worst point of both rails is at the clock buffer beside the register-file macro ``u_rf_b1_h0``. The power and the drop rest on the register-file macros' typical-only view and the 2.0 mW added to each, so both are estimates. The DRC deck ran on 36 of the die's 91 windows.
