===================================
r01: trial synthesis and CANDIDATES
===================================

The whole RTL was synthesized at the slow corner with LVT and RVT cells, a
941 ps clock and the limits' port delays, once for each accepted value of
``CANDIDATES``. The constraints were a first draft, not those now in
``constraints/``.

==========  ======  =========  ===========================
CANDIDATES  cells   registers  worst path (estimate)
==========  ======  =========  ===========================
3           35,652  --         met
4           39,498  5,702      met by 1 ps, lane C4 to C5
5           44,678  --         met
==========  ======  =========  ===========================

Scan swaps flops without adding cells, but kept registers, taps and repair
buffers add about a tenth, so 5 comes nearest the planned 48,000 cells. It
also makes the check-state word exactly 64 bits, the width of a bank. We
set ``CANDIDATES`` to 5 in the RTL and the model and generated the bench
vectors again.

The lane's C4 to C5 path (decision to ranked deviations), the input sort and
the forwarding loop were the longest paths at every value.
