Bank placement: setup repair on the legal placement
===================================================

The first placement of the bank (``make place-ccc_bank``, 8 threads) ended
51.5 ps short of the 941 ps clock at the slow corner, against the placement
target of -47 ps. The placed report read:

.. code-block:: text

   cells 22306 (flops 4864, buffers 2425), cell area 3447.8 um2, macro area 3992.1 um2
   slow setup: wns -51.5 ps, tns -22892.7 ps
   fast hold: wns -9.7 ps, tns -571.0 ps

710 endpoints failed. They fall in three groups, all in the bank's own logic:

- The C stage: ``c_line[1]`` drives the 64:1 read of the set's valid, dirty
  and LRU flops in ``u_state`` through a buffer tree of 209 loads, then the
  victim choice and the way select into ``g_column[k].u_column/chunk_q`` and
  ``m_victim_tag`` (about 20 cells, 320 ps of them in the fanout tree).
- The M stage: ``m_op`` through the line compare and ``u_state`` into the
  SRAM write registers ``write_data_q`` and ``write_fields_q`` (-44 ps).
- Issue: ``u_replay/ready`` through the replay select into the SRAM read
  address registers ``read_set_q`` (-31 ps).

The fanout trees that the resizer built at global placement were left with
small drivers on long wires, and the stock flow repairs setup only after the
clock tree. We added ``repair_timing -setup`` and a second legalisation after
detailed placement (``flow/lib/place_repair.tcl``). It resized 49 cells (42 of
them to a faster threshold voltage), cloned one and inserted 3 buffers:

.. code-block:: text

   Iter | Removed | Resized | Inserted |    WNS   |   EnTNS    | Viol
     0* |       0 |       0 |        0 |  -51.534 |   -22892.7 |  710
    46* |       0 |      36 |        3 |  -11.850 |      -73.9 |  710
  final |       0 |      49 |        3 |    1.239 |        0.0 |    0
   cells 22310 (flops 4864, buffers 2428), cell area 3448.3 um2, macro area 3992.1 um2
   slow setup: wns 1.2 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, slow (ps)
     - -51.5
     - 1.2
   * - Setup TNS, slow (ps)
     - -22,892.7
     - 0
   * - Hold WNS, fast, ideal clocks (ps)
     - -9.7
     - -9.7
   * - Cell area (um2)
     - 3,447.8
     - 3,448.3

The three paths above still have under 3 ps of slack and were reported for
RTL work: reading the set's state flops one stage earlier, at R, removes the
64:1 mux from the C stage. Hold is not judged before the tree. Parasitics
are the placer's estimate.

The bank RTL that followed (21,513 cells at synthesis) came to detailed
placement at -37.8 ps, inside the target before any repair, and at 7.5 ps
after it. Its worst path is still the C stage, ``c_line[0]`` into
``g_column[2].u_column/chunk_q[62]``:

.. code-block:: text

   [INFO RSZ-0094] Found 600 endpoints with setup violations.
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -37.773 |     -133.8 |   -12168.2 |    600
     final |       0 |       5 |        2 |      0 |     1 |    +0.0% |    7.122 |        0.0 |        0.0 |      0
   slow setup: wns 7.5 ps, tns 0.0 ps
