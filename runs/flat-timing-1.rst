flat-timing-1: both levels flat on extracted parasitics
=======================================================

The top's final netlist (top-final-2) and the partition's final netlist were linked as one hierarchy, with the top's SPEF and the partition's SPEF read once for each of ``u_part0`` to ``u_part3``. The partition's SPEF was extracted from its final DEF with the kit's rules, as the top's was. Each mode and corner ran in a session of its own with the mode's sign-off constraints, its 5% derates and uncertainty, and the 10% derate of the typical-only register-file macros. The kit has one set of extraction rules, so the SS (max RC) and FF (min RC) runs read the same parasitics. The port budgets count from the mean clock arrival over the registers of both levels. A session took about 8 s.

========= ======== ========== ========= =========
Mode      Corner   Setup (ps) TNS (ps)  Hold (ps)
========= ======== ========== ========= =========
func      SS       +14.7      0         +29.4
func      FF       +170.2     0         +8.1
shift     SS       +177.7     0         +29.4
shift     FF       +484.9     0         +8.1
========= ======== ========== ========= =========

The named paths in the functional mode, worst setup and hold slack in ps:

============================== ============ =========== ============ ===========
Path                           Setup SS     Hold SS     Setup FF     Hold FF
============================== ============ =========== ============ ===========
window hop u_part0 to u_part1  236.5        168.7       385.7        72.6
window hop u_part1 to u_part2  232.0        159.0       381.1        67.8
window hop u_part2 to u_part3  237.8        166.5       387.2        70.7
u_part3 into ``win_wrap``      240.9        154.0       372.8        77.7
``win_wrap`` into u_part0      74.4         286.2       443.0        147.8
hub to strip 2                 191.6        33.8        468.2        12.5
strip 2 into u_part2           144.7        178.9       493.8        64.9
hub to strip 3                 137.5        30.0        431.7        10.5
strip 3 into u_part3           271.4        167.5       537.8        61.7
up-path out of u_part0         442.5        68.7        602.9        40.8
up-path out of u_part1         466.5        67.2        613.6        38.5
up-path out of u_part2         415.3        58.4        592.2        42.9
up-path out of u_part3         304.3        67.0        535.0        42.2
============================== ============ =========== ============ ===========

Clock arrival at the registers, SS (FF in brackets), in ps:

============== ==================== ====================
Registers      Arrival              Mean from the top's
============== ==================== ====================
top            282.3 to 322.2       (mean 295.1)
u_part0        298.9 to 312.7       +9.4 (+18.5)
u_part1        297.7 to 311.5       +8.2 (+17.4)
u_part2        300.6 to 314.4       +11.0 (+17.6)
u_part3        301.5 to 315.3       +12.0 (+18.5)
============== ==================== ====================

The partitions' means lie within 3.8 ps of each other at SS and 1.1 ps at FF.

The check was shown to fail on a bad input: the same run on a copy of the functional constraints with the core period cut from 813.8 to 700 ps ended with a non-zero exit and ``overall setup -94.6 tns -182929.6`` (``make flat-timing-check``).

Flat setup at SS (+14.7 ps) is 2.6 ps below the top's own figure (+17.3 ps), on the same functional path set, since the partitions' registers are now timed by their own tree and wires rather than by the views.
