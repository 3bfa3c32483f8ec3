.. ===========================================================================
.. interface.rst  Blois-MRE ports and registers
.. ===========================================================================

=============================
Blois-MRE ports and registers
=============================

1 Ports
=======

The ports of ``blois_mre`` are given in the following table. The pixel streams
are valid/ready streams on ``clk``. A beat is transferred in a cycle in which
valid and ready are both high. Valid, data and markers of a source must hold
until the beat is transferred. A core reset is the one exception on the
output, where ``pix_out_valid`` falls in the first cycle of the synchronized
reset and the beat is lost (section 3).

===================== ===== ===== ======= ======= ===============================
port                  dir   width clock   edge    function
===================== ===== ===== ======= ======= ===============================
``clk``               in    1             south   core clock
``rst_n``             in    1     async   south   core reset, active low
``pclk``              in    1             south   APB clock
``presetn``           in    1     async   south   APB reset, active low
``pix_in_valid``      in    1     clk     west    input beat valid
``pix_in_ready``      out   1     clk     west    input beat ready
``pix_in_data``       in    32    clk     west    two samples
``pix_in_sof``        in    1     clk     west    first beat of frame
``pix_in_eol``        in    1     clk     west    last beat of line
``pix_in_eos``        in    1     clk     west    last beat of stripe
``pix_in_eof``        in    1     clk     west    last beat of frame
``pix_out_valid``     out   1     clk     east    output beat valid
``pix_out_ready``     in    1     clk     east    output beat ready
``pix_out_data``      out   32    clk     east    two samples
``pix_out_sof``       out   1     clk     east    first beat of frame
``pix_out_eol``       out   1     clk     east    last beat of line
``pix_out_eos``       out   1     clk     east    last beat of stripe
``pix_out_eof``       out   1     clk     east    last beat of frame
``apb_psel``          in    1     pclk    south   APB select
``apb_penable``       in    1     pclk    south   APB enable
``apb_pwrite``        in    1     pclk    south   APB write
``apb_paddr``         in    12    pclk    south   byte address
``apb_pwdata``        in    32    pclk    south   write data
``apb_prdata``        out   32    pclk    south   read data
``apb_pready``        out   1     pclk    south   transfer done
``apb_pslverr``       out   1     pclk    south   transfer error
``irq``               out   1     pclk    south   interrupt, level
``scan_en``           in    1             south   scan shift enable
``test_mode``         in    1             south   test mode
``scan_in``           in    16            south   scan chain inputs
``scan_out``          out   16            south   scan chain outputs
===================== ===== ===== ======= ======= ===============================

2 Registers
===========

The APB3 slave decodes a 12-bit byte address, word aligned. Register accesses
complete with no wait state. Readback accesses hold ``apb_pready`` low until
the data is held. Unmapped addresses, and the bits that the table does not
name, read zero and ignore writes, with no error. The registers are given in
the following table.

=============== ========= ====== =====================================================
address         name      access fields
=============== ========= ====== =====================================================
0x000           ID        RO     31:0 0x4D524531
0x004           CTRL      RW     0 ENABLE (reset 1), 2:1 PHASE (reset 0)
0x008           THR_GREEN RW     13:0 green mismatch threshold (reset 512)
0x00C           THR_CARR  RW     15:0 carrier energy threshold (reset 2048)
0x010           UPDATE    W/RO   write 0 GO; read 0 PENDING
0x014           STATUS    W1C/RO 0 FRAME_DONE (W1C), 1 MARKER_ERR (W1C),
                                 2 CORE_RESET (RO), 3 PENDING (RO),
                                 4 CORE_RESET_SEEN (W1C)
0x018           IRQ_EN    RW     0 FRAME_DONE, 1 MARKER_ERR,
                                 4 CORE_RESET_SEEN (reset 0)
0x01C           DEPTH     RO     register file depth
0x400 + 8e + 4h COEF      RO     readback of register file entry e, half h
0x800 + 8w + 4h MAP       RO     readback of previous-frame map word w, half h
=============== ========= ====== =====================================================

CTRL, THR_GREEN and THR_CARR are shadow registers. The core uses them only
after ``UPDATE.GO`` (specification, section 5).

``STATUS.MARKER_ERR`` is set after the erroneous beat (specification, section
2.3) is taken and before the last output beat of the ended frame leaves.
``STATUS.FRAME_DONE`` is set within two ``clk`` and four ``pclk`` cycles after
the output beat with ``eof`` has left.

``STATUS.CORE_RESET`` is the core reset level as the APB side sees it. It
rises at the second ``pclk`` edge after the core's synchronized reset rises,
which rises at the second ``clk`` edge after ``rst_n`` falls, and it falls in
the same way after ``rst_n`` rises. ``STATUS.CORE_RESET_SEEN`` is set in every
``pclk`` cycle in which CORE_RESET is set and holds until it is cleared, so a
core reset that begins and ends between two reads of STATUS is still seen.
A write of 1 to bit 4 clears it only in a cycle in which CORE_RESET is clear.
``presetn`` clears it.

``irq`` is high while a STATUS bit 1:0 is set together with the IRQ_EN bit of
the same number, or while CORE_RESET_SEEN and ``IRQ_EN.CORE_RESET_SEEN`` are
set and CORE_RESET is clear. It is a register. A write to STATUS or IRQ_EN
takes effect on it at the edge that ends the access, for every bit. After a
core reset, with CORE_RESET_SEEN and its enable set, ``irq`` rises at the end
of the first cycle in which CORE_RESET reads 0. The interrupt therefore comes
after the core reset has ended, and the handler's W1C of CORE_RESET_SEEN
lowers it.

CORE_RESET_SEEN and its enable came with release 1.1 as a metal-only change
on the release 1.0 layout, and are part of the RTL from release 1.2.

COEF half 0 reads {8'b0, red offset, red gain} and half 1 {8'b0, blue offset,
blue gain}, gain in bits 11:0 and offset in bits 23:12. For e at or above
DEPTH it reads zero with no wait. Window j (specification, section 3.4) of
output row n uses entry (64 n + j) mod DEPTH, where n counts every output row
of every stripe and frame, zero lines included, from 0 at the last core reset.

MAP half 0 reads bits 31:0 and half 1 bits 63:32 of the 64-bit word. After a
core reset, MAP reads return undefined words until the first frame end.

The conditions that end an access with ``apb_pslverr`` are given in the
following table. Such an access changes nothing.

============================================== ==================================
access                                         condition
============================================== ==================================
write of UPDATE.GO = 1                         PENDING set, or the core in reset
COEF read of an entry below DEPTH, or MAP read core in reset at the start, or a
                                               core reset arrives before the
                                               data is held
============================================== ==================================

3 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

+--------------------------------------+------------------------------------------------+
| requests                             | outcome                                        |
+======================================+================================================+
| COEF readback and a lane or tile     | Read port 5 is the readback's own, so nothing  |
| accumulator read of the same entry   | waits. The data is the entry as it stood in    |
|                                      | one cycle between the request reaching the     |
|                                      | core and its acknowledge. Which cycle is free. |
+--------------------------------------+------------------------------------------------+
| COEF readback and a divider write of | A write is seen by reads from the next cycle,  |
| the same entry                       | so the readback returns the old or the new     |
|                                      | entry. Which one is free.                      |
+--------------------------------------+------------------------------------------------+
| Divider write and a lane read of the | The read in the write's cycle returns the old  |
| same entry                           | entry. The running window number keeps an      |
|                                      | entry unwritten for 4 DEPTH beats after its    |
|                                      | window, so a lane never reads an entry in its  |
|                                      | write cycle.                                   |
+--------------------------------------+------------------------------------------------+
| MAP readback and the lanes' read of  | The lanes' row read has priority. The readback |
| the previous map                     | takes the next free cycle and returns the      |
|                                      | previous frame's word, which is stable for the |
|                                      | whole frame.                                   |
+--------------------------------------+------------------------------------------------+
| MAP readback and a map swap          | The readback returns the word of the map that  |
|                                      | is the previous one when the core serves it.   |
+--------------------------------------+------------------------------------------------+
| UPDATE.GO and a frame start          | The core takes the configuration at the first  |
|                                      | frame start after the request reaches it. A    |
|                                      | frame whose ``sof`` beat waits at that moment  |
|                                      | uses the new set. Every frame uses one         |
|                                      | complete set.                                  |
+--------------------------------------+------------------------------------------------+
| Register write and a readback in     | Cannot meet: ``apb_pready`` stays low until    |
| flight                               | the readback ends, so APB issues nothing else. |
+--------------------------------------+------------------------------------------------+
| ``rst_n`` and a readback in flight   | The access ends with ``apb_pslverr``, or with  |
|                                      | the data when it was held before the reset was |
|                                      | seen. Which one depends on the clock phases.   |
+--------------------------------------+------------------------------------------------+
| ``rst_n`` and an update in flight    | The request is dropped, and the hold register  |
|                                      | is sent again after the reset as an ordinary   |
|                                      | update.                                        |
+--------------------------------------+------------------------------------------------+
| ``presetn`` and an access            | ``apb_pready`` stays low during the reset, and |
|                                      | a transfer still selected after release is     |
|                                      | decoded again from its setup cycle.            |
+--------------------------------------+------------------------------------------------+
| ``presetn`` and an update or         | The core keeps its configuration, drops the    |
| readback in flight                   | readback, and takes the reset values at its    |
|                                      | next frame start.                              |
+--------------------------------------+------------------------------------------------+
| ``rst_n`` and a pixel transfer       | ``pix_in_ready`` and ``pix_out_valid`` are low |
|                                      | from the first cycle of the synchronized       |
|                                      | reset, so no beat is transferred. Beats in the |
|                                      | pipeline are lost, and CORE_RESET_SEEN records |
|                                      | the reset.                                     |
+--------------------------------------+------------------------------------------------+
| W1C of CORE_RESET_SEEN in the level  | The bit stays set. A write of 1 clears it only |
|                                      | in a cycle in which CORE_RESET is clear.       |
+--------------------------------------+------------------------------------------------+
| ``rst_n`` and STATUS or IRQ_EN       | The access ends with no wait state and no      |
|                                      | error, because neither register needs the      |
|                                      | core. A read returns both bits as they stand   |
|                                      | in its setup cycle, so CORE_RESET is set with  |
|                                      | CORE_RESET_SEEN clear only in the first cycle  |
|                                      | of the level. A write to IRQ_EN takes effect.  |
|                                      | A W1C of CORE_RESET_SEEN made while the level  |
|                                      | is seen is lost, so the bit reads 1 after the  |
|                                      | reset.                                         |
+--------------------------------------+------------------------------------------------+
| Core reset longer than the minimum   | One interrupt, when IRQ_EN.CORE_RESET_SEEN is  |
|                                      | set. ``irq`` stays low while the level is      |
|                                      | seen, rises after the reset as section 2       |
|                                      | gives, and stays high until the W1C of         |
|                                      | CORE_RESET_SEEN.                               |
+--------------------------------------+------------------------------------------------+
| Release of the two resets            | CORE_RESET_SEEN after power-up depends on the  |
|                                      | order, as section 4 gives.                     |
+--------------------------------------+------------------------------------------------+

4 Resets
========

What each reset does alone, and its minimum length, is given in the
specification, section 6.2. ``presetn`` returns every register to its reset
value and clears ``irq``. A core reset alone sets CORE_RESET_SEEN and leaves
IRQ_EN as it is.

The value of CORE_RESET_SEEN after both resets depends on the order in which
they are released, as given in the following table. In between the two
bounds the synchronizers decide, so either value is possible, and this
includes one shared power-on reset. Software clears the bit once after
power-up.

=========================================================== ===============
release                                                     CORE_RESET_SEEN
=========================================================== ===============
``presetn`` two or more ``pclk`` cycles before ``rst_n``    1
``rst_n`` more than two ``clk`` cycles before ``presetn``   0
in between                                                  0 or 1
=========================================================== ===============
