===================================
Scaling engine interface
===================================

This is what the engine shows at its ports and through its registers. The
function behind it (filters, frame boundaries, resets) is in the design
specification, whose rules are not repeated here.

Ports
=====

``K`` is 0 to 3. All video ports are on ``clk_core`` and the register port is on
``clk_reg``.

============================  ====  =====  ==============================================
Port                          Dir   Width  Description
============================  ====  =====  ==============================================
``clk_core``                  in    1      core clock, 100 MHz, 120 MHz in the ``g120`` grade (25 MHz in scan shift)
``clk_reg``                   in    1      register-port clock, 50 MHz, asynchronous
``rst_core_n``                in    1      core reset, active low, asynchronous assertion
``rst_reg_n``                 in    1      register-port reset, active low
``vinK_valid``                in    1      input pixel valid
``vinK_ready``                out   1      input pixel taken at this edge when valid
``vinK_data``                 in    20     ``{chroma, luma}``, Cb on even and Cr on odd columns
``vinK_sof``                  in    1      first pixel of a frame
``vinK_eol``                  in    1      last pixel of a line
``vinK_stream``               in    1      stream of the line (two-stream mode)
``voutK_valid``               out   1      output pixel valid
``voutK_ready``               in    1      sink takes the pixel at this edge when valid
``voutK_data``                out   20     ``{chroma, luma}``
``voutK_sof``                 out   1      first pixel of an output frame
``voutK_eol``                 out   1      last pixel of an output line
``voutK_stream``              out   1      stream of the line, low in single-stream mode
``reg_req``                   in    1      register request
``reg_write``                 in    1      1 for a write, held with ``reg_req``
``reg_addr``                  in    16     byte address, held with ``reg_req``
``reg_wdata``                 in    32     write data, held with ``reg_req``
``reg_ack``                   out   1      acknowledge
``reg_rdata``                 out   32     read data, valid while ``reg_ack`` is high
``scan_en``                   in    1      scan shift enable, low in functional mode
``scan_mode``                 in    1      scan test mode, low in functional mode
``scan_in``                   in    19     scan chain inputs
``scan_out``                  out   19     scan chain outputs
============================  ====  =====  ==============================================

Video handshake
---------------

A pixel moves at a rising edge of ``clk_core`` where valid and ready are both
high. A source holds data and flags while valid is high and ready is low.
``vinK_ready`` is registered, so it never depends on ``vinK_valid`` in the same
cycle, and ``voutK_valid`` never depends on ``voutK_ready``. During a core
reset ``vinK_ready`` and ``voutK_valid`` are low.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The requester drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all of them until ``reg_ack`` rises.
2. The engine makes the access in the core domain and raises ``reg_ack``. On a
   read ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The engine drops ``reg_ack``. The next request can start in the following
   cycle.

Accesses are 32 bits wide and ``reg_addr[1:0]`` is ignored. With the core
clock at 100 or 120 MHz, ``reg_ack`` rises 6 to 7 ``clk_reg`` cycles after
``reg_req`` for a register or staging access and 8 to 10 cycles after it for a
coefficient memory access (write ``COEF_HI``, read ``COEF_LO``), and falls 2
cycles after ``reg_req`` falls. While the core is in reset an access waits,
and ``reg_ack`` rises only after the core is out of reset. The exception is an
access that the core acknowledged just before ``rst_core_n`` asserted: the
acknowledge still crosses its two-flop synchronizer, so ``reg_ack`` can rise
at the first two ``clk_reg`` edges of the reset (the third, if the first stage
goes metastable), with that access's read data. During a reset of the
register port ``reg_ack`` is low. A request that was already seen by the core
before ``rst_reg_n`` asserted is completed once, and one that was not is never
made. A requester that holds ``reg_req`` high through a reset of the register
port is served again as a new access after it. An access acknowledged before
``rst_core_n`` asserted took effect before the reset, which then clears it.

Registers
=========

Every register resets to zero on ``rst_core_n`` unless noted. A write to an
unmapped address does nothing, a read returns zero, and both set the address
error bit. Writes to ``ID`` and ``STATUS`` are ignored without an error. In
``ERROR`` a new event wins over a clear written in the same cycle.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - Address
     - Name
     - Type
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5CA1_0001``
   * - ``0x0004``
     - ``STATUS``
     - RO
     - ``[3:0]`` channel idle, ``[7:4]`` commit pending, ``[11:8]`` channel
       enabled (active set), ``[15:12]`` output switch pending
   * - ``0x0008``
     - ``ERROR``
     - W1C
     - ``[3:0]`` coefficient access refused, ``[7:4]`` write rejected while
       pending, ``[11:8]`` input line error (an ``eol`` that does not match
       the width, or, since release 1.2, an ``sof`` taken as an ordinary
       pixel), ``[16]`` address error
   * - ``0x0010``
     - ``OUT_SEL0``
     - RW
     - ``[1:0]`` channel, ``[4]`` output enable
   * - ``0x0014``
     - ``OUT_SEL1``
     - RW
     - as ``OUT_SEL0``
   * - ``0x0018``
     - ``OUT_SEL2``
     - RW
     - as ``OUT_SEL0``
   * - ``0x001C``
     - ``OUT_SEL3``
     - RW
     - as ``OUT_SEL0``

A channel is idle (``STATUS[N]``, and ``COMMIT`` bit 8 of its own registers)
when neither stream has a frame between its ``sof`` taken at the channel's
input and its last output pixel accepted at the channel's output. Pixels in
the top's output stages do not count.

A write to ``OUT_SELK`` starts an output switch, which completes as the design
specification says (detach at the old channel's next ``sof`` or idle state,
attach at the new channel's ``sof``). ``STATUS[12+K]`` is high until it has
completed. A write while a switch is pending replaces the target, and
``OUT_SELK`` reads back the last value written, not the current attachment.

Channel registers
-----------------

Channel ``N`` (0 to 3) starts at ``0x1000 * (N + 1)``. The registers below
``0x020`` form the channel's programmed set.

============  ================  ====  ==========================================================
Offset        Name              Type  Fields
============  ================  ====  ==========================================================
``0x000``     ``CTRL``          RW    ``[0]`` enable, ``[1]`` two-stream mode,
                                      ``[5:4]`` input select
``0x004``     ``IN_SIZE``       RW    ``[11:0]`` input width, ``[27:16]`` input height
``0x008``     ``OUT_SIZE``      RW    ``[13:0]`` output width, ``[27:16]`` output height
``0x00C``     ``H_STEP``        RW    ``[18:0]`` horizontal step, input over output
``0x010``     ``H_STEP_INV``    RW    ``[16:0]`` inverse horizontal step, output over input
``0x014``     ``V_STEP``        RW    ``[18:0]`` vertical step, input over output
``0x018``     ``PEAK``          RW    ``[3:0]`` gain, ``[15:8]`` coring threshold,
                                      ``[25:16]`` steepness threshold
``0x01C``     ``PEAK_WEIGHT``   RW    ``[2:0]``, ``[6:4]``, ``[10:8]``, ``[14:12]``
                                      brightness weights for ``Y >> 8`` = 0 to 3
``0x020``     ``COMMIT``        W     ``[0]`` commit, ``[1]`` abort
``0x020``     ``COMMIT``        R     ``[0]`` pending, ``[8]`` idle, ``[9]`` enabled
``0x800``     ``COEF_LO(w)``    RW    coefficient word ``w`` bits ``[31:0]``, at ``0x800 + 8w``
``0x804``     ``COEF_HI(w)``    RW    coefficient word ``w`` bits ``[63:32]``, at ``0x804 + 8w``
============  ================  ====  ==========================================================

Unused fields read as zero. Writes to the programmed set while the channel's
commit is pending are rejected and set ``ERROR[4+N]``. Writing the commit bit
while pending is rejected the same way. Abort and commit in one write abort
first and then mark the set pending, which loads at once because the channel
is then idle.

Coefficient access
------------------

A coefficient word is 64 bits and the memory is single port, so an access goes
through two 32-bit halves:

======================  ============================================================
Access                  Effect
======================  ============================================================
write ``COEF_LO(w)``    stores the data in the channel's write staging register
write ``COEF_HI(w)``    writes ``{data, staging}`` to word ``w``
read ``COEF_LO(w)``     reads word ``w``, returns bits ``[31:0]`` and stores bits
                        ``[63:32]`` in the read staging register
read ``COEF_HI(w)``     returns the read staging register, without a memory access
======================  ============================================================

Only the memory accesses (write ``COEF_HI``, read ``COEF_LO``) need the channel
disabled and idle. Otherwise they complete without touching the memory, a read
returns zero (and loads zero into the read staging register), and ``ERROR[N]``
is set. The staging registers reset to zero.

Requests on one resource
========================

==============================================  ============================================
Case                                            Outcome
==============================================  ============================================
two enabled channels select one input           the input advances when both are ready
no enabled channel selects an input             ``vinK_ready`` stays low
two outputs select one channel                  the channel advances when both are ready
no output selects a running channel             its pixels are discarded
commit written in the cycle an ``sof`` arrives  the order is free: the set loads at that
                                                frame boundary or at the next one, never
                                                within a frame
commit while pending                            rejected, ``ERROR[4+N]`` set
write to the programmed set while pending       rejected, ``ERROR[4+N]`` set
coefficient access to an enabled channel        no memory access, ``ERROR[N]`` set
register access during a core reset             waits, made after the reset ends
register access during a register-port reset    completed once or not at all
abort and commit in one write                   abort, then the set loads at once
==============================================  ============================================
