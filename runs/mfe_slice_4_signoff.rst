Run 4: second sign-off of the routed slice
==========================================

With the names, the channel beside ``u_map1_lo`` and the wider SRAM halo of run 3, and the
slice's three unread interface inputs listed under ``[[allow]]``, the whole sign-off run
(``signoff run signoff/mfe_slice.toml --record``) ends open on one item, which
``signoff/pending`` lists:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1447 s
   SIGNOFF OPEN mfe_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

The mutant score belongs to the bench, which tests the slice through the top: it caught
24 of 30 mutants (80%, at least 85%), and the survivors lie in the accumulator's BIST
start, the march element count, the row count's valid and the matcher's fetch and edge
control. Every layout, timing and deck check passes:

======================================  ================  ============
Figure                                  Sign-off          Flow
======================================  ================  ============
Setup slack, func at slow               +0.032 ns         +0.089 ns
Hold slack, func at fast                +0.115 ns         +0.102 ns
Port register skew at slow              0.123 ns (0.5)
Clock slew at typical                   72.4 ps (150)
Static drop                             0.44% (0.8)
Power, workload at typical              81.4 mW
Router and deck markers                 0 and 0           0
Cell area, fill aside                   692,816 um2
Wire length                             2.62 m
======================================  ================  ============

Sign-off reads setup 0.057 ns worse than the flow. Its worst path runs from
``u_matcher.running`` to ``u_matcher.column_head[3]`` through an ``sg13g2_a22oi_1`` that
drives 133 fF with 1.73 ns of slew, a weak driver on a long wire where the two
extractions differ most. The flow's margin of 0.4 ns on extracted wires covers the
difference with 0.03 ns to spare.

Not checked by sign-off here: the SRAMs' insides (black boxes from the kit), metal
density (no fill is drawn) and glitch power.
