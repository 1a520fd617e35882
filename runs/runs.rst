Runs
====

One row per run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), in ns. Each run has its record beside
this file.

=== ============================= ================= ======= ======= ====== ========= ===== ================
Run Change                        Stage reached     WNS     TNS     Hold   Overflow  DRC   Cell area um2
=== ============================= ================= ======= ======= ====== ========= ===== ================
r01 trial synthesis, TAPS 4-10    synthesis         —       —       —      —         —     968,049 (TAPS 9)
r02 first placement at TAPS 9     detailed place    -0.91   -12.49  0.00   —         —     967,271 synth.
=== ============================= ================= ======= ======= ====== ========= ===== ================
