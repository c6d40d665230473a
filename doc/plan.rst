.. ============================================================================
.. plan.rst : node fetcher specification and plan
.. ============================================================================

==========================
Node fetcher specification
==========================

1 Design
========

The node fetcher is the ray-stream front end of a ray-tracing unit. It
groups rays by node line address, fetches each node line once from the node
L1 cache and streams every ray with its node line to the intersection units
at one pair per cycle. It is one flat block, ``node_fetcher``, in ASAP7 at
900 MHz, with 13 SRAM macros and about 48,000 placed standard cells, in a
long outline between the traversal scheduler to the north and the node L1
to the south. The ports, ring registers and ordering rules are given in the
node fetcher interface description, which is part of this specification.

2 Verification workload
=======================

The sustained workload offers a ray every cycle, holds ``pair_ready`` and
``req_ready`` high and answers requests from an in-order L1 model whose
request-to-line latency the match queue covers and whose credit-to-line
latency is at most ``L1_CREDIT_LATENCY``. Its addresses are drawn so that
rays average at least four per node line within each generation. The figure
``pair_rate`` is the number of pairs divided by the number of cycles from the
1,000th pair to the 1,000th pair before the last, and the run prints it as
``FIGURE pair_rate R``. It must be 1.0.

Further runs use random, ascending and descending address orders, lines of a
single ray, and an L1 miss followed by a burst of hits, and print their own
rates for the record.
