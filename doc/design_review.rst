Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan,
and again after the changes listed at the end. Each row gives the failing case that was shown, its
severity, what changed, and the test or run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in the top-level testbench.

First review
------------

==== ================================================ ======== ================================================ ==========================
id   failing case                                     severity fix                                              covered by
==== ================================================ ======== ================================================ ==========================
R1   A(0,0) = A(1,1) = I and every entry of A(1,0) is serious  the preload shift is capped (at 23, see S3) and  ``test=numerics`` (zero
     0.02: aligning C(1,1) for update (1,1,0) shifts           the A operands are shifted right by the excess,  cross tile, 2% coupling)
     16384 left by 26 bits, past the 40-bit                    zero tiles have exponent -128 and exponent sums
     accumulator                                               saturate, in the RTL and the model
R2   a freed accumulator set cannot also be preloaded serious  16-entry preload staging register per partition, ``FIGURE update_cycles``
     within one update, so updates issue every 17 to           filled in the odd cycles of the previous slot    (``test=workload``),
     20 cycles                                                                                                  cycle model
R3   a one-tile write buffer stalls the grid 14 to    serious  two-tile write buffer; the readout waits for a   cycle model,
     24 cycles after each panel pair                           free tile and stalls the grid through set_free   ``FIGURE factor_cycles``
R4   a positive value of 32767.5 or more rounds to    serious  the readout rounder saturates at 0x7FFF and      ``test=numerics``
     0x8000 and flips the sign of a diagonal entry             0x8000, in the RTL and the model                 (rounding to the limit)
R5   the two MACs of a row need two pivot             minor    superseded by S1: the pivot reciprocals travel   cycle model
     reciprocals in one cycle                                  inside W on the B path
R6   a ring reset 1 ns before the core loads a        serious  crossing data registers have no reset and load   ``test=core_reset``,
     setup value lets the core take data that has              only while the handshake is idle; after its own  ``test=ring_reset``,
     just changed                                              reset each side waits for the other side's       ``test=both_reset``
                                                               handshake signal to be low
R7   a ring byte in the first cycle after             serious  setup registers live in the ring domain and are  ``test=setup``,
     ``ring_rst_n`` rises is lost; a setup write               copied after each change and each core reset;    ``test=ring_reset``
     during a core reset is never acknowledged                 the ring stays idle 4 cycles after its reset
R8   a registered ``scan_en`` shifts chain data into  serious  ``scan_en`` and ``test_mode`` are buffered nets, scan shift simulation on
     the enable or takes extra capture clocks                  exempt from the port-register rule               the final netlist
R9   with lookahead, the matrix left by a failed      minor    after a failure no diagonal or panel task of     ``test=pivot`` (gap 0 and
     pivot depends on ``ISSUE_GAP``                            that step or later issues, every earlier task    a large gap)
                                                               completes
==== ================================================ ======== ================================================ ==========================

Second review
-------------

==== ================================================ ======== ================================================ ==========================
id   failing case                                     severity fix                                              covered by
==== ================================================ ======== ================================================ ==========================
S1   a diagonal tile starting [[1,10],[10,200]]       serious  panel solves multiply by W = L(k,k)^-1, formed   ``test=numerics``; the
     makes the substituted column (1,-10) leave the            in the diagonal unit in floating point and sent  generator compares the
     16-bit range of its tile before the last pass             as a tile on the B path; no intermediate value   model with a double
     by the pivot reciprocals, so the factor is                must fit the tile's scale; the model is checked  precision factorization
     -0.2 where it should be -1                                against a double precision factorization
S2   a failed pivot in diagonal 1 at T = 8 leaves     serious  a failure in diagonal k blocks only diagonal and ``test=pivot`` (early
     panel (7,0) unissued while updates (7,j,0) wait           panel tasks of step k and later, which cannot    failure at T = 8)
     for it, so the block never ends                           become ready anyway; every task of the earlier
                                                               steps completes before the end
S3   an alignment shift of 24 puts 0x7FFF at 2^39,    serious  the cap is 23 and the A operands take the excess ``test=numerics``
     the whole accumulator range, and a small                  over 23
     product sum wraps it negative
S4   with ``ISSUE_GAP`` = 200, diagonal 1 can replace serious  W and its exponent live in the panel buffer of   ``test=gaps``
     U and p before panel (5,0) has used them                  their step (slot 7), which is released only when
                                                               every panel and update of step k - 2 has been
                                                               written
S5   after a core reset the load port can start with  serious  the core puts a setup copy in force only when    ``test=setup``
     a stale size, and a size written during a                 idle, ``load_tready`` stays low until the first
     factorization has no defined effect                       copy after a core reset, and STATUS shows a
                                                               pending setup
==== ================================================ ======== ================================================ ==========================

Review of the revised plan
--------------------------

The plan was reviewed again after S1 changed the panel solve. The reviewer had only the
requirements, this plan, the interface specification and the reference model.

==== ================================================ ======== ================================================ ==========================
id   failing case                                     severity fix or reason for none                           covered by
==== ================================================ ======== ================================================ ==========================
T1   alignment excess of 20 (cross covariance 1e-4):  serious  the product scale is e(C) - 23 for any excess;   ``test=numerics``
     the model took the scale from the excess capped           model and plan corrected
     at 16, so L(1,1) came out 4 octaves low; a zero
     cross tile gave exponent -127 for tile (1,1)
T2   L(k,k) bidiagonal with -8 below the diagonal:    serious  partly fixed: the diagonal unit now keeps 28-bit listed weakness; the
     W spans 2^21 and its diagonal rounds to 0; with           factor entries, so W is within 1.25 LSB up to    generator reports the
     -1.8 (condition 5.9e4) the backward error is              condition 1e4 (3 LSB at 3e4). W is still one     model's error against a
     1.0e-3 against 2.8e-5 with substitution                   16-bit tile, so a tile whose inverse spans more  double precision factor
                                                               than 2^15 loses its small entries
T3   an update of a diagonal tile normalizes over     serious  updates of diagonal tiles leave the upper        ``test=numerics``
     its upper triangle, so loaded upper entries of            triangle out of the magnitude and write it as
     32767 change 23 of 36 lower entries of L(1,1)             zero (``rd_ctl`` lower bit), in RTL and model
T4   the plan derives no cycle budget; a diagonal     serious  the cycle model gave 3,006 cycles at a 150-cycle cycle model,
     unit of 200 cycles misses 3,000                           diagonal unit; slot-by-slot buffer release and   ``FIGURE factor_cycles``
                                                               letting (k+1,k+1,k) pass a waiting panel write
                                                               bring it to 2,430 (2,637 at 200)
T5   a slot that starts 17 cycles after its choice    serious  a start at S + 17 moves to S + 18                ``test=gaps`` (odd gaps)
     puts its first A read on the last preload read
T6   saturated entries make the pivot as low as       serious  the column sums and pivot are held in 60 bits    diagonal unit test
     -2^51, which wraps in 50 bits
T7   the end rule holds in the first cycle of a load  serious  the end also needs every tile of the size loaded ``test=backpressure``
T8   a 4-cycle core reset can pass between two ring   serious  the core reset is at least 16 core cycles, and   ``test=core_reset``
     edges, so the setup is never sent again                   each sender waits for the other side's
                                                               acknowledge to be low after its own reset
T9   a W that waits for its buffer could block the    minor    a write counts as waiting only once requested,   ``test=gaps`` (gap 200)
     tasks that release it                                     and W is requested only when allowed
T10  IRQ_CLEAR meeting done, IRQ_CLEAR when           minor    each outcome is stated in the interface          ``test=ring``, ``test=setup``
     finished, setup arriving with the first load
     beat and an UPDATE_GAP past 255 had no stated
     outcome
==== ================================================ ======== ================================================ ==========================
