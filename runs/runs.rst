.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

=============
Layout runs
=============

Each row is one run of the flow from a clean build folder. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps setup uncertainty.
Until the clock tree is built the clocks are ideal, so hold is reported
against the 8 ps hold uncertainty alone. Figures that rest on the SRAMs'
typical-only views are estimates. Overflow before routing is the router's
congestion estimate.

===== ======== ============== ======== ======== ========= ========== ===== ============== =======
Run   Commit   Stage reached  WNS (ps) TNS (ps) Hold (ps) Overflow   DRC   Placed cells   Util.
===== ======== ============== ======== ======== ========= ========== ===== ============== =======
P1    a2943eb  detailed place +77.8    0.0      n/a       none       n/a   47,326         46.94%
P2    6d7b30b  detailed place +41.4    0.0      -8.1      none       n/a   47,247         46.99%
===== ======== ============== ======== ======== ========= ========== ===== ============== =======

Records of the runs that decided something are listed below.

* First placement of the full netlist (runs P1 and P2).
