Main rebuilds release 1.3 with FLOW_HOME unset
==============================================

``make signoff`` from a clean checkout stopped at once when ``FLOW_HOME``
was unset, in the macro view generator:

.. code-block:: text

   scripts/gen_macro_views.py: FLOW_HOME is not set

The Makefile sets ``FLOW_HOME ?= /opt/orfs/flow`` but did not export it,
so the default reached make's own paths and no script. It is now exported
(commit f8d6b09), and no other script that make runs reads the platform
from the environment.

Run ``main-1.3`` is a clean clone of commit 766dd69 in its own folder, with
an empty build folder, an empty ``HOME`` and ``FLOW_HOME`` unset: ``env -u
FLOW_HOME HOME=EMPTY make signoff SIGNOFF_ARGS=--release``. It rebuilt
synthesis through GDS, ran the whole sign-off with the release bars, and
then the project's checks, the ring node testbench and its mutants, the
source checks at 0.8 ns and the clock-gate equivalence, in 68 minutes:

.. code-block:: text

   SIGNOFF PASS chitwan_ipk: 30 passed; not applicable: frozen, antenna, levels, faults
   === ci step passed in 2158 s: signoff run signoff/chitwan_ipk.toml -j 8 --release
   === ci step passed in 507 s: make checks
   === ci step passed in 3 s: make ring-bench
   === ci step passed in 6 s: make ring-mutants
   === ci step passed in 569 s: make bench-core800
   === ci step passed in 665 s: make equiv-gates
   ci: 6 passed, 0 failed

The record check passed 18 of 18 against ``record-1.3``, and the routed
DEF is byte for byte that of ``record-1.3`` (sha256 prefix
f5cad4bc0df73f02). Its figures are those of release 1.3: func setup
+78.8 ps at SS, hold +7.8 ps at FF, 40,854 placed cells, 29.549 mW in all
and 12.891 mW in standard cells.

Run ``ci-20`` is ``.ci/run`` on a clean clone of commit 9c2ebb7 with an
empty environment apart from ``PATH`` and an empty ``HOME``. All seven
steps passed in 21.3 minutes, of which the design and bench checks at
0.8 ns took 233 s.
