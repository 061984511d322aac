r02: first placement of the full design
=======================================

The full netlist was placed on the first floorplan (core 2000 by 1340 um,
hit and stub blocks with rows paired on 43 um channels, derandomizer macros
above the blocks, a 290 um north band) with scan flip-flops swapped in and
stitched into eight chains. The flow then repaired only slew, capacitance
and fanout before detailed placement, as the stock flow does.

Setup missed by 2.37 ns at 371 endpoints. The worst groups were:

=========================================  =========  =========
endpoints                                  count      worst (ns)
=========================================  =========  =========
``u_derand.fill_words``                    6          -2.05
``u_readout.length_held``, ``tag_error``   7          -1.37
``u_stub_window.dense_body``               132        -0.91
``u_readout.packet_body``                  52         -0.61
``u_lat_store.g_hit[*].enable``            8          -0.54
=========================================  =========  =========

The paths are short in logic and long in wire. The derandomizer's fill
subtracts the arbiter's fetch pointer, which comes from the northeast
corner, from a commit pointer whose bits fan out to the address registers of
both derandomizer macros, 1600 um apart:

.. code-block:: text

   Startpoint: u_derand.commit_ptr[1]$_DFFE_PP0P_
   Endpoint: u_derand.fill_words[8]$_DFF_PP0_
        6    0.12    0.39    3.01 ^ fanout4128/X (sg13g2_buf_2)
        6    0.20    1.03    4.04 v _17429_/Y (sg13g2_inv_1)
        ...
        1    0.17    0.84    8.60 ^ _17486_/Y (sg13g2_a21oi_2)
                            -2.05   slack (VIOLATED)

The tag check in the readout engine compares the tags of twelve macros from
both blocks with one expected lap, and a single ``nand3_1`` drives 0.11 pF
of wire for 2.09 ns. The stub window's first compaction stage starts from
record registers spread along the north band.

The cause is the missing setup repair before the clock tree, not the depth
of the logic, so the fix went into the flow (r03).
