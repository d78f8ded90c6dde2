S1: first synthesis and the micro-rotation count
=================================================

The first synthesis of the full RTL at N = 12 (``make synth``, slow corner,
registers kept by name) gave 30,422 cells, 5,575 of them registers, and
310,165 um2 of logic besides the seven SRAMs. Synthesis estimated the 12.5 ns
clock as met with 0.02 ns to spare, on the path from the rotator's loop tap
into the residual's conjugate multiply.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_rotator``
     - 8,015
     - 67,246
   * - ``u_detector``
     - 7,768
     - 73,577
   * - ``u_residual``
     - 6,582
     - 55,185
   * - ``u_doppler``
     - 3,797
     - 35,995
   * - ``u_segbuf``
     - 1,234
     - 27,414
   * - ``u_cdc``, ``u_ahb``, ``u_regs``
     - 940
     - 16,603
   * - ``u_state``, ``u_input``, ``u_output``, ``u_beam_reset``
     - 1,414
     - 29,143
   * - top-level glue
     - 510
     - 4,033
   * - tie cells in the SRAM wrappers
     - 162
     - 970
   * - total
     - 30,422
     - 310,165

Choice of N
-----------

The loop limit of 15 cycles allows N from 10 to 12 (L = 13, 14, 14; the
specification's loop table). Each micro-rotation adds about 1,000 cells over the
three CORDICs, so N = 10 and 11 would give about 28,400 and 29,400 cells. N = 12
comes nearest the planned 35,000 and stays at L = 14, so N stays at 12. N = 13
would need L = 16, over the limit, and was not built.

Stage depths (DR-3)
-------------------

Before the loop pipeline was fixed, one stage of each CORDIC was synthesised
alone at ss_100C_1v60 and timed in OpenSTA, register to register:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ns)
     - Synthesis estimate with wires (ns)
   * - vectoring, two micro-rotations, 22 bits
     - 5.33
     - 6.57
   * - rotation, three adds on A and B, 16 bits
     - 6.27
     - 7.79

Both leave margin against about 10.5 ns of logic budget, so the grouping of the
plan (two vectoring and three rotation micro-rotations a stage) was kept.
