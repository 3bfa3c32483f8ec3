.. ===========================================================================
.. specification.rst  Blois-MRE functional and physical specification
.. ===========================================================================

=====================================
Blois-MRE chroma moire removal engine
=====================================

1 Design
========

Blois-MRE removes chroma moire from Bayer raw video. The sensor has no optical
low-pass filter, so luma detail near the Nyquist frequency aliases into the
color differences. The block measures, in every window of 8 x 5 pixels, how the
red and blue color differences follow a green carrier signal, and subtracts the
part that follows the carrier from the red and blue samples. The correction is
weighted by a per-pixel alias strength and by the strength of the same tile in
the previous frame. Green samples pass unchanged.

The block works on vertical stripes 512 pixels wide at two pixels per core
clock cycle. Two instances on the chip cover 8K DCI at 60 frames per second.
It is one flat hard macro, ``blois_mre``, with two clocks, eight single-port
SRAMs and an APB3 control port.

Every arithmetic rule below is exact. The C model in ``model/`` implements it
bit for bit and the testbench compares the RTL with it on every output beat,
or by a checksum of every stripe where a case is too large for beat lists.

2 Stream format and geometry
============================

2.1 Beats
---------

A beat carries two horizontally adjacent pixels of one line. Bits 15:0 hold the
even column and bits 31:16 the odd column. Each half holds a 14-bit unsigned
sample in its low bits. Bits 15:14 and 31:30 are ignored on input and are zero
on output. The markers travel beside the data.

The markers are defined in the following table.

========= =================================================================
marker    meaning
========= =================================================================
``sof``   first beat of a frame (stripe 0, line 0, beat 0)
``eol``   last beat of a line (beat 255)
``eos``   last beat of a stripe, implies ``eol``
``eof``   last beat of a frame, implies ``eos``
========= =================================================================

2.2 Geometry
------------

The stripe and frame limits are given in the following table.

=================== =========================================================
item                value
=================== =========================================================
stripe width        512 columns, 256 beats per line
overlap             columns 0 to 15 and 496 to 511
stripe height H     4 to 7,680 lines
frame               1 to 16 stripes, left to right, each a full-height column
tile                120 x 120 pixels of the frame
tiles of a stripe   stripe k interior (columns 16 to 495) is tile columns
                    4k to 4k+3 of the frame
=================== =========================================================

Output geometry equals input geometry: the same beats, lines and markers, with
the overlap columns included. Stripes of one frame may differ in height.

2.3 Position count and marker errors
------------------------------------

The block counts stripe k, line y and beat b itself. After a core reset, and
after a marker error, the block discards input beats up to the next beat that
carries ``sof``. A beat with ``sof`` starts a frame at k = 0, y = 0, b = 0.

Inside a frame each accepted beat is checked against its position. The checks,
in priority order, are given in the following table. Checks 1 to 5 are line
errors and checks 6 and 7 are frame errors.

==== =================================================== ======================
rule condition at beat (k, y, b)                         action
==== =================================================== ======================
1    ``sof`` set at any beat other than (0, 0, 0)        hold the beat, end the
                                                         frame, then start a
                                                         new frame with it
2    ``eol`` clear at b = 255, or set at b < 255         line error
3    ``eos`` set with ``eol`` clear, or ``eof`` set with line error
     ``eos`` clear
4    ``eos`` set at line y < 3 (stripe shorter than 4)   line error
5    none of the above                                   accept
6    b = 255, y = 7,679 and ``eos`` clear                frame error
7    ``eos`` set, ``eof`` clear and k = 15               frame error
==== =================================================== ======================

On a line error (rules 1 to 4) the data of the erroneous beat is dropped. The
block completes line y with zero samples from beat b to beat 255, appends zero
lines until the stripe has at least 4 lines, and marks the last beat of that
line with ``eol``, ``eos`` and ``eof``. For rule 1 the held ``sof`` beat is
then taken as the first beat of a new frame once the drain of the ended frame
is complete. For rules 2 to 4 the block discards input until the next ``sof``.

On a frame error (rules 6 and 7) the beat's data is kept, the beat is output
with ``eos`` and ``eof`` set, and the block discards input until the next
``sof``.

After a marker error of rules 2 to 4, 6 or 7, the block takes at most one more
input beat, and then holds ``pix_in_ready`` low until the last output beat of
the ended frame has left. That extra beat is discarded unless it carries
``sof``, in which case it starts the next frame.

Outside a frame, beats without ``sof`` are discarded with no error. An
``eos`` at beat 255 of line 3 or later is legal and ends the stripe, so a
stray ``eos`` splits a stripe in two. A rule 1 error at the first beat of a
later stripe ends the frame with a whole stripe of four zero lines. The zero
beats and lines pass through the whole algorithm like input, so their red and
blue outputs may differ from zero. ``sof`` is always on output beat (0, 0, 0).

Every marker error sets the sticky status bit ``MARKER_ERR`` and marks the
current tile map as invalid (section 3.9). A frame ended by an error still
counts as a frame end for ``FRAME_DONE``.

2.4 Edges
---------

Rows and columns outside the stripe are mirrored about the edge. Row -k takes
row k and row H-1+k takes row H-1-k, for k from 1 to 3. Column -k takes column
k and column 511+k takes column 511-k. The mirror keeps the Bayer color of
every position. In this document S(r, x) is the sample at row r and column x of
the mirrored image of the stripe, and F(r, x) its pair of detector flags.

2.5 Pipeline and drain
----------------------

Output line c leaves while input line c+3 enters. The datapath advances one
beat when an input beat is accepted, or when a generated beat is due, and the
output stage has room. Generated beats are the zero beats of section 2.3 and
the flush beats of the drain.

After the beat that carries ``eos`` is accepted, ``pix_in_ready`` falls in the
next cycle. The block then generates flush beats (three lines, then the
pipeline depth) until the output beat that carries ``eos`` has left the output
stage. Only then does ``pix_in_ready`` rise again, so the next stripe, a
configuration take and a tile map swap always see an empty pipeline. The drain
costs about 810 cycles per stripe, 0.07% of a 4,320-line stripe.

Inside a stripe the block accepts one beat per cycle with no bubble at line
ends, when the source is always valid and the sink always ready.

3 Algorithm
===========

3.1 Bayer colors
----------------

The 2-bit field ``PHASE`` selects the Bayer pattern. Its bit 0 is the column
parity rx and its bit 1 the row parity ry of the red samples.

===== ======= ====== ======
PHASE pattern red at blue at
===== ======= ====== ======
0     RGGB    (0, 0) (1, 1)
1     GRBG    (0, 1) (1, 0)
2     GBRG    (1, 0) (0, 1)
3     BGGR    (1, 1) (0, 0)
===== ======= ====== ======

A position (r, x) is red when (r mod 2, x mod 2) = (ry, rx), blue when it is
(1-ry, 1-rx), and green otherwise. Colors are taken from the stripe's own
coordinates, and mirrored positions keep their color.

3.2 Alias detector
------------------

Two flag bits are computed for every pixel (y, x) of an input line and stored
with its sample. The flags of row 0 are zero. For y >= 1 the following holds,
with all sums exact.

Green mismatch flag f0. If (y, x) is green, G1 = S(y, x) and G2 = S(y-1, x-1),
otherwise G1 = S(y, x-1) and G2 = S(y-1, x). f0 is 1 when ``|G1 - G2|`` >
``THR_GREEN``.

Carrier energy flag f1. With ``eh = |S(y, x-1) - 2 S(y, x) + S(y, x+1)|`` and
``ev = |S(y-2, x) - 2 S(y-1, x) + S(y, x)|``, f1 is 1 when eh + ev >
``THR_CARRIER``. Row -1 is row 1 by the mirror rule.

Flags stored for a mirrored row or column are those of the row or column that
it copies. Zero lines of section 2.3 are rows like any other and get flags by
the same rule.

3.3 Carrier and color difference
--------------------------------

For every red or blue position (c, x) of output row c, with the four green
neighbours:

::

    Gh = S(c, x-1) + S(c, x+1)
    Gv = S(c-1, x) + S(c+1, x)
    d  = S(c, x) - floor((Gh + Gv) / 4)      15-bit signed
    h  = floor((Gh - Gv) / 2)                15-bit signed
    dq = floor(d / 8)                        12-bit signed
    hq = floor(h / 8)                        12-bit signed

floor is toward minus infinity, as an arithmetic right shift gives.

3.4 Window regression
---------------------

Window j (0 to 63) of output row c covers columns 8j to 8j+7 and rows c-2 to
c+2. For each color K (red, blue) the sums run over the positions of color K in
the window:

::

    n   = number of positions        8 or 12
    Sh  = sum of hq                  17-bit signed
    Sd  = sum of dq                  17-bit signed
    Shd = sum of hq * dq             28-bit signed
    Shh = sum of hq * hq             27-bit unsigned
    N   = n * Shd - Sh * Sd          32-bit signed
    D   = n * Shh - Sh * Sh          31-bit unsigned, never negative

3.5 Gain and offset
-------------------

The gain g is 12-bit signed with 10 fraction bits. The quotient is truncated
toward zero and then saturated:

::

    if D = 0:  g = 0
    else:      Q = floor(|N| * 1024 / D)
               g = min(Q, 2047)    when N >= 0
               g = -min(Q, 2048)   when N < 0

Q is at least 2048 exactly when ``|N| >= 2D``, so the divider needs eleven
quotient bits and a compare.

The offset o is 12-bit signed and its least significant bit is worth 8 sample
codes. With R(8) = 2048 and R(12) = 1365:

::

    T = Sd * 1024 - g * Sh                   28-bit signed
    o = clamp(trunc(T * R(n) / 2^24), -2048, 2047)

trunc is toward zero. For n = 8 the quotient is exactly T / 8192.

Each window gives one register file entry: red gain, red offset, blue gain and
blue offset, 12 bits each, in that order from the least significant bit.

3.6 Interpolation
-----------------

A pixel at column x lies between the centers of windows j0 and j0+1:

::

    j0 = floor((x - 4) / 8)         -1 to 63
    t  = (x - 4) - 8 * j0           0 to 7
    jl = clamp(j0, 0, 63)
    jr = clamp(j0 + 1, 0, 63)
    G  = g[jl] * (15 - 2t) + g[jr] * (2t + 1)     16-bit signed
    O  = o[jl] * (15 - 2t) + o[jr] * (2t + 1)     16-bit signed

g and o are those of the pixel's color in the windows of its own output row.

3.7 Strength
------------

The local count is the number of set flag bits, f0 and f1 together, over the
7 x 7 positions of rows c-3 to c+3 and columns x-3 to x+3 (0 to 98). The local
weight is wl = min(count, 32). With ts the tile strength of section 3.9 (0 to
15), the weight is w = floor((wl + 2 ts + 1) / 2), from 0 to 31.

3.8 Correction
--------------

For a red or blue pixel (c, x), with d and h of section 3.3:

::

    a_raw = floor(G * h / 2^14)              16-bit signed
    dev   = d - floor(O / 2)                 16-bit signed
    a     = min(a_raw, dev)   when a_raw > 0 and dev > 0
            max(a_raw, dev)   when a_raw < 0 and dev < 0
            0                 otherwise
    corr  = floor((a * w + 16) / 32)
    out   = clamp(S(c, x) - corr, 0, 16383)

The limit keeps the correction from pulling the color difference past the
window's own mean. corr is rounded half up. A green pixel, and every pixel when
``CTRL.ENABLE`` is 0, leaves with its input sample.

3.9 Tile map
------------

For each output row c of stripe k the gains of the interior windows j = 2 to
61 add into the accumulator of tile column tc = floor((j - 2) / 15):

::

    acc[tc] = acc[tc] + |g_red[j]| + |g_blue[j]|

At the last row of a tile row (c mod 120 = 119, or c = H-1) the four tile
strengths ts = min(15, floor(acc / 2^17)) are written into the current map and
the accumulators clear. Tile row tr = floor(c / 120) of stripe k lives in map
word 4 tr + floor(k / 4), in the nibbles 4 (k mod 4) + tc, nibble i at bits
4i+3 to 4i.

Each map records, when its frame ends, the stripe count Sm = k+1 of the last
stripe and the tile-row count Tm, the least of ceil(H / 120) over the frame's
stripes. A frame ended by a marker error records Sm = 0. The maps swap at every
frame end, after the drain. A core reset sets both records to zero.

The lanes read the previous frame's map. For pixel (c, x) of stripe k, with
tile row tr = floor(c / 120) and tile column tc = 0 for x < 16, 3 for x >= 496
and floor((x - 16) / 120) otherwise, ts is the stored nibble when k < Sm and
tr < Tm, and 0 otherwise. So no map word that the previous frame did not write
is ever used.

4 Hardware
==========

4.1 Pipeline
------------

The units and their order along the data flow are given in the following table.

====================== ==============================================
module                 function
====================== ==============================================
``mre_stream_in``      two-entry skid buffer, registered ready
``mre_ctrl``           position count, marker checks, zero and flush
                       beats, advance enable, configuration take
``mre_linebuf``        six 128 x 64 SRAMs, lines y-6 to y-1
``mre_window``         seven-row window in flip-flops, mirror
``mre_detect``         two flag bits per pixel
``mre_regress``        d, h, window sums, N and D, normalized D
``mre_divider``        four radix-4 SRT dividers, gain and offset
``mre_coef_rf``        DEPTH x 48 register file, 4 write and 6 read ports
``mre_row_delay``      center-row samples, d, h, strength, entry numbers
``mre_lane``           two lanes, interpolation and correction
``mre_tile_acc``       tile accumulation, map read-modify-write
``mre_tile_map``       two 256 x 64 SRAMs, ping-pong, records
``mre_stream_out``     two-entry skid buffer
``mre_apb_regs``       APB3 slave, registers, readback, interrupt
====================== ==============================================

The wrappers ``mre_sram_128x64``, ``mre_sram_256x64``, ``mre_clk_gate``,
``mre_sync`` and ``mre_reset_sync`` hold every macro, clock gate and
synchronizer.

The regression takes a window beat in four register stages, given in the
following table. Stages 1 and 2 advance with every beat, and stages 3 and 4
load once per window.

===== =============================== ==========================================
stage registers                       logic in front
===== =============================== ==========================================
1     dq, hq and the ones' complement column select, carry-save sums and prefix
      magnitude of hq, rows c-2 to    adders of d and h
      c+2
2     Sh, Sd, and Shd, Shh in         square and product rows, running sums over
      carry-save form                 the four beats of a window
3     -N - 1 in carry-save form,      numerator tree as the window leaves stage
      Sh R(n), Sd R(n)                2, products by R(n) of 3.5
4     -D - 1 in carry-save form       denominator tree, one advance later
===== =============================== ==========================================

The column select of stage 1 comes from flip-flops in ``mre_ctrl``
(``win_blue``, and a copy of ``win_pick`` for each of the five samples of each
row). They load the next row
parity and frame phase, so they equal the XORs of ``win_row_odd`` and
``win_phase`` in every functional cycle, and the phase decode adds no logic
in front of the stage 1 adders. ``mre_window`` likewise keeps one last-beat
flip-flop for each row, and stage 1 holds a second copy of hq for the
product rows of stage 2.

4.2 Line buffers
----------------

Each SRAM holds one line as 128 words of four pixels, each pixel a 14-bit
sample and its two flags (sample in bits 13:0, f0 in bit 14, f1 in bit 15 of
each 16-bit field). In every pair of beats each SRAM has one read cycle, all
six at one address, and one write cycle, in which the word of the incoming line
goes to the slot of the oldest line after that word was read. A slot pointer
rotates once per line.

A read word serves an even beat with its low half and the next odd beat with
its high half. The element of the current beat is held in a register, which
is loaded with the low half of the word as it is captured or as the even beat
enters, and with the high half of the held word as the odd beat enters. So the
window and the detector start from a flip-flop, and the parity select stays
ahead of that register. The next read lands while the odd beat waits, and the
element register holds its half.

4.3 Dividers
------------

Window j sends its red division to divider (j mod 2) and its blue division to
divider 2 + (j mod 2), so each divider receives one division every eight beats.
Dividers run on cycles, not beats, so a stall only spaces their operands
further apart.

The regression resolves N and D in stage 4 and normalizes them in stage 5
(``mre_normalize``). D and ``|N|`` are shifted left by the same amount until the
leading one of D is at bit 29, and ``|N|`` is compared with 2D in two halves,
bits 30 to 16 and 15 to 0, which the divider combines behind its operand
register. A zero D is sent as 1 ahead of the normalization.

Each divider is a radix-4 SRT divider with the digits -2 to 2. Its partial
remainder is held in carry-save form, and a digit is chosen from the sum of
the remainder's top seven bits and from the three divisor bits below the
leading one, so the recurrence holds no carry chain and retires two quotient
bits per cycle. The quotient takes each digit one cycle later, and the offset
term T R(n) of section 3.5 is built from the digits in carry-save form too.
After the sixth digit a negative remainder takes one off the quotient, which
also adds Sh R(n) to the offset term. When ``|N| >= 2D`` the digits are those of
2047 for N >= 0 and of 2048 for N < 0, and no correction is made. The cycles
of one division are given in the following table, counted from the load of
the operand register.

===== ============================================================
cycle work
===== ============================================================
0-5   digits 1 to 6 from the remainder
1-6   quotient and offset term take digits 1 to 6
6     sign of the remainder, in halves split at bit 17
7     correction, offset term resolved in three pieces
8     truncation and saturation of the offset, gain, register-file
      write
===== ============================================================

A divider is busy for eight cycles, and the write cycle of one division is the
first cycle of the next. It writes gain and offset into the register file 9
cycles after its operand register is loaded, within the bound of 11 cycles.
The recurrence cannot be pipelined.

At full rate a divider takes its load in the cycle 5 advances after the window
stage of the close beat, and its write cycle comes 14 advances after that
stage. The lanes first read the entry of their right window 18 advances after
it, so the write could come three advances later. At the bound of 11 cycles
one advance remains.

4.4 Coefficient register file
-----------------------------

The file has DEPTH entries of 48 bits, built from flip-flops and library
multiplexers, with one clock gate per entry. DEPTH is a package parameter set
to bring the placed block nearest 51,000 cells. A running window counter that
wraps at DEPTH gives each window its entry, by the rule of the interface,
section 2. The entry number travels with the row data to the lanes and the
tile accumulator.

Write ports 0 and 1 write the red half, ports 2 and 3 the blue half. Read ports
0 to 3 serve the lanes, port 4 the tile accumulator and port 5 APB readback.
Each read port takes a registered index and returns the entry in the same
cycle. A write is seen by reads from the next cycle.

An entry is written at most about 20 beats after its window closes and read
for about 32 beats. It is reused after 4 DEPTH beats, 48 at DEPTH 12, so every
DEPTH from 12 to 24 is safe.

4.5 Lanes
---------

Lane 0 takes the even pixel and lane 1 the odd pixel of a beat. A beat never
straddles a window center, so both lanes read windows j0 and j0+1 of section
3.6. The lanes run a fixed number of beats behind the regression, and the
center-row samples, d, h and strength wait in ``mre_row_delay``.

Each lane has eight stages, given in the following table. A stage advances
with the datapath.

=============== ==============================================================
stage           work
=============== ==============================================================
read            window numbers and register file read indexes
coefficients    gains and offsets of the pixel's color, left and right window
interpolation   G and O of section 3.6, carry-save rows then one sum each
product         G h in carry-save form, and dev
split           bits 17 to 0 of G h and of G h - dev 2^14
limit           a_raw, its comparison with dev, and a
weight          rows of a w and S in carry-save form, and their low 5 bits
correction      corr and the clamped output sample
=============== ==============================================================

The split and weight stages leave no carry chain longer than 17 bits in any
stage after the product. Synthesis maps such sums as ripple chains wherever
its own delay model sees slack, and the 31-bit and 22-bit chains of the limit
and the correction do not close at 1.0 GHz in one stage each. The two stages
add two advances to the latency from input to output. The drain of section 2.5
runs until the ``eos`` beat has left, so it follows without change. The
register file reads keep their stage. Each lane holds its own copy of the
weight w, taken from ``mre_row_delay`` one advance ahead of the weight stage.

5 Configuration
===============

The configuration set is ``CTRL.ENABLE``, ``CTRL.PHASE``, ``THR_GREEN`` and
``THR_CARRIER``. Software writes the shadow registers freely. Writing
``UPDATE.GO`` copies them into a hold register in the ``pclk`` domain and raises
an update request, and ``STATUS.PENDING`` stays set until the core returns its
acknowledge. The core takes the hold register only between frames, with an
empty pipeline, before it accepts the ``sof`` beat of the next frame.

After a reset of either domain the APB side sends the hold register to the core
as an ordinary update request, as soon as neither domain is in reset. After a
core reset the core accepts no input until it has taken that configuration.
An update written while one is pending ends with ``apb_pslverr`` and changes
nothing. PENDING reads 1 while a request is queued or unacknowledged and while
the core is in reset as the APB side sees it, so it is set from any reset until
the core has taken the configuration. The core takes a waiting configuration
as soon as it is outside a frame with an empty pipeline, even when a ``sof``
beat already waits in its input buffer, so that beat's frame uses the new
configuration. ``CTRL.ENABLE`` = 0 bypasses only the output correction. The
regression, the register file and the tile map run as usual.

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are given in the following table.

========= =================================== ===================================
clock     period                              domain
========= =================================== ===================================
``clk``   1.000 ns (1.0 GHz grade), 1.176 ns  pixel streams, datapath, SRAMs
          (850 MHz grade), 10 ns in shift
``pclk``  10 ns                               APB slave, registers, ``irq``
========= =================================== ===================================

One layout serves both speed grades. It is built and closed at 1.000 ns and
signed off at both periods.

6.2 Resets
----------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asynchronous,
active low, and synchronized in their own domain. Control and valid flip-flops
take the synchronized reset as a synchronous reset, because the scan
flip-flops of the library have no asynchronous reset. Datapath registers have
no reset. In ``test_mode`` the raw pin replaces the synchronizer output.

The effect of each reset alone is given in the following table.

=========== ==============================================================
reset       effect
=========== ==============================================================
``rst_n``   Pipeline, counters and both map records cleared; output stops
            where it is, with no ``eof``. ``pix_in_ready`` and
            ``pix_out_valid`` are low. APB accesses that need the core end
            with ``apb_pslverr``. After release the core takes the hold
            register, then discards input up to the next ``sof``.
            ``STATUS.CORE_RESET_SEEN`` is set (section 6.3).
``presetn`` APB registers return to their reset values and ``apb_pready``
            is low. The core keeps running with its configuration, and
            takes the reset values at its next frame start. Events of the
            core during the reset are lost.
=========== ==============================================================

While either domain is in reset, every request, acknowledge and event toggle
and its edge copy is cleared in both domains, so that after release both sides
start from equal toggles.

The core clears its outgoing toggles only from the second cycle of its
synchronized reset, through a one-cycle delay of that reset (``rst_delayed``).
The reset level then reaches the ``pclk`` synchronizers at least one core
period before the toggle falls, which covers the skew that the crossing bound
of one core period allows, so the APB side never takes the fall for an event
or an acknowledge. In zero-delay simulation the level always arrives first, and
the toggles cannot change in the later cycles of a reset, so for a reset of the
minimum length a clear from the first cycle shows no difference at any port
and no bench run can test the delay.

The minimum reset length is 8 cycles of ``pclk`` and 16 cycles of ``clk``,
whichever is longer (80 ns in functional mode). It covers the two-stage
synchronizer on each side, the clear of the toggles on the far side and its
return. The core reset needs 4 ``pclk`` and 2 ``clk`` cycles (about 43 ns) and
the APB reset 3 ``pclk`` cycles (30 ns) in simulation with one cycle allowed
for metastability, so the stated length has a margin of almost two.

An event of the core that arrives in the last two ``pclk`` cycles before a
core reset can be lost. Events of one kind must be at least three ``pclk``
cycles apart, which frames of at least four lines always are. APB outputs are
registered, so a transfer is decoded in its setup cycle.

6.3 Core reset status
---------------------

A core reset loses the beats in the pipeline, and ``STATUS.CORE_RESET`` shows
it only while it lasts. A reset of the minimum length can begin and end
between two reads of STATUS, so from release 1.1 ``STATUS.CORE_RESET_SEEN``
keeps a record of it. The bit is a ``pclk`` flip-flop, cleared by ``presetn``,
set in every cycle in which the synchronized core reset level
(``core_reset_apb``) is high, and cleared by a write of 1 to STATUS bit 4 in a
cycle in which that level is low. A write made while the level is high is
lost, so the bit always reads 1 after a core reset.

``IRQ_EN`` bit 4, a second flip-flop, enables its interrupt. The ``irq``
register takes the frame-event terms as in release 1.0, ORed with the AND of
CORE_RESET_SEEN, its enable and the inverted level. The bit and its enable
enter with the values that the same edge writes, as the frame-event terms do,
but the level enters as it stands. ``irq`` therefore rises at the end of the
first cycle in which CORE_RESET reads 0, after the core reset has ended, and
the handler's W1C lowers it. The bit samples the level that is already
synchronized into ``pclk``, so it adds no port, crossing or timing budget.

After power-up the bit is set when the core reset is still seen on ``pclk``
once ``presetn`` has ended, and stays 0 when ``rst_n`` is released more than
two ``clk`` cycles ahead of ``presetn`` (interface, section 4). Software clears
it once after power-up.

Release 1.1 made the bit as a metal-only change on the signed-off layout of
release 1.0, built from the spare gates of section 13. From release 1.2 the
bit and its enable are part of the RTL (``mre_apb_regs``).

7 Clock-domain crossings
========================

Every crossing goes through a wrapper. Requests, acknowledges and events are
toggles that pass two-stage synchronizers. Levels (core in reset, APB in reset)
pass two-stage synchronizers. Multi-bit data (the hold register and the
readback data) is held stable by its sender until the receiver acknowledges,
and is qualified by a synchronized toggle. Each crossing is bounded by
``set_max_delay`` of one core period with ``set_false_path -hold``.

8 Test and clock gating
=======================

The block has full scan, 16 chains, each in one clock domain and balanced
within it. The chains take their flops by place after global placement and
are ordered again once the clock tree is built, so that each flop follows
one of its own clock leaf wherever the leaf allows (section 12). ``scan_en``
drives the test enable of every clock gate. In shift mode the SRAM chip
enables are held off. ``scan_en`` is static in each mode and reaches its
7,866 loads through a tree of its own, built by the tree stage once the
clock tree is built and the chains are ordered again: a BUFx4 for each
group of up to 24 nearby loads and a BUFx6f for each group of up to 12 of
those, 359 buffers in three levels.

Each SRAM has a clock gate of its own in its wrapper, enabled by its chip
enable, because the SRAM's Liberty view charges 1.345 pJ to its clock pin
on every edge, enabled or not. The chip enable still drives the SRAM, which
therefore sees exactly the enabled edges that it saw without the gate. The
line buffers are enabled in 52.7% of the cycles of the power workload and the
map SRAMs in 0.2% (section 11.1). The two registers of ``STATUS.CORE_RESET_SEEN`` and its
enable are ordinary scan flip-flops of chain 0.

The scan ports are timed in both modes. In functional mode ``scan_in`` and
``scan_out`` have half the period of their chain's clock, 500 ps at 1.0 GHz
and 588 ps at 850 MHz for chains 1 to 15 on ``clk``, and 5 ns for chain 0 on
``pclk``. In shift mode they have 5 ns,
half the shift period, and the pixel and APB ports keep their functional
budgets.

9 Timing budget
===============

A stage of the core clock has 1,000 ps at the slow corner (SS, 0.63 V,
100 C) in the 1.0 GHz grade, at which the layout is closed, and 1,176 ps in
the 850 MHz grade. The items taken from it are given in the following table.

=============================================== ======== ========
item                                            1.0 GHz  850 MHz
                                                ps       ps
=============================================== ======== ========
scan flip-flop clock to output at a real load   90       90
setup                                           25       25
setup uncertainty                               30       30
5% derate on data and clock paths               55       65
clock skew                                      30       30
logic and wires                                 770      936
=============================================== ======== ========

With wires an LVT gate level costs 30 to 35 ps, so a stage of the 1.0 GHz
grade holds about 22 levels, a full adder counting two or three. Synthesis
maps a wide adder as a ripple chain wherever its own delay model, without
wires or register overhead, sees slack, so a stage holds no carry chain
wider than about 17 bits: the divider step works on a carry-save remainder,
the window sums and the lane arithmetic are carry-save trees resolved in
pieces with a register between them. Paths into clock gate enables pay about
50 ps more. The SRAM read takes about 240 ps with the 10% derate of its
typical-only view, so its output is registered before any logic.

The pixel input budget of 470 ps leaves 530 ps inside the block at 1.0 GHz
and 706 ps at 850 MHz, and the output budget of 530 ps leaves 470 ps and
646 ps. The budgets are absolute, the same in both grades. Both ports are
registered at the block's edge. The APB budgets of 5 ns are half the
``pclk`` period.

Hold is met at the fast corner with 8 ps of uncertainty. SLVT cells are at
most 28% of the cells. LVT is unrestricted. Every stage of the flow sizes in
LVT. SLVT is allowed only by a plan: after the LVT repair, the cells in the
fan-in of the listed endpoints may swap to SLVT, and every other cell is
held, at placement and in the repair round (``flow/blois_mre/config.tcl``).
The merged RTL of release 1.3 closes at placement with LVT alone, so the
plan lists endpoints only for the repair round: those of regression stage
1, the regression operands, the lanes and the line-buffer element.

10 Floorplan
============

10.1 Outline
------------

The outline is the die, a rectangle 1.4 times as wide as tall, sized for 56%
utilization from the cell area measured after the first full pass. It is
the outline that chip integration places, and it never grows after RTL
freeze.

The first outline came from the first full synthesis with scan flip-flops and
tap cells: 7,472 um2 of cells and 3,571 um2 of SRAMs, 11,043 / 0.56 =
19,720 um2, a core of 166.32 x 118.80 um (440 rows). The full pass at DEPTH 12
(run 7) measured 7,933.4 um2 of cells after the clock tree and hold repair,
with taps and spare gates, so 56% needs (7,933.4 + 3,571.4) / 0.56 =
20,544 um2 of core.

The die adds 1.08 um to the core on each side, a whole number of rows of
0.27 um and sites of 0.054 um. With W for the die width and H for its
height, W = 0.054 n + 2.16 and H = 0.27 m + 2.16 for n sites and m rows,
and W = 1.4 H must hold within one site. The candidates around 20,544 um2
of core are given in the following table.

====== ====== =============== =============== ========= ============
rows   sites  core um         die um          die W/H   die um2
====== ====== =============== =============== ========= ============
447    3,145  169.83 x 120.69 171.99 x 122.85 1.4000    21,129
448    3,156  170.42 x 120.96 172.58 x 123.12 1.4018    21,249
449    3,143  169.72 x 121.23 171.88 x 123.39 1.3930    21,208
====== ====== =============== =============== ========= ============

The die of 447 rows and 3,145 sites is exactly 1.4 times as wide as tall and
lies within the die area of the outline proposed for RTL freeze (449 rows,
whose core alone was at 1.400), while 448 rows would exceed it. Its core of
20,497 um2 puts the run 7 cell area at 56.1%. The floorplan check holds the
die width within one site of 1.4 times its height.

Run 8 placed the cells at 53.02% of the 449-row core and ended at 55.92%
after the clock tree, hold repair and routing repair, a growth of 2.9
points. The tree and hold plan of release 1.2 grew the layout by 1.6
points, from 53.26% placed to 54.84% repaired in its release run (run 14),
and the floorplan check adds that growth to the placed utilization when no
repaired database is at hand.

10.2 Placement of units
-----------------------

Data flows west to east. The six line-buffer SRAMs stand in a row along the
north edge, flush with it, as three facing pairs (MY then R0). Each pair's pins
share a channel of 18.04 um that opens south onto the window array, and holds
standard-cell rows with taps for the hold buffers on the SRAM inputs.
Neighbouring pairs abut back to back, so the row spans 154.4 um. The two map
SRAMs stand as a facing pair at the south edge with the centre of their
channel at three quarters of the core width. Halos of 1.08 um on the pin side
and 0.54 um elsewhere keep cells off the macros.

The pixel input pins are on the west edge, the pixel output pins on the east
edge, and the APB, interrupt, reset and scan pins on the south edge. ``clk``
is at the middle of the south edge. Signal pins are on M5 on the south edge
and on M4 on the west and east edges.

10.3 Placement by unit
----------------------

Release 1.2 (release run of run 14, d041638) placed the units as given in the
following table, measured on its placed database (``make units_image``),
with the spread in x of run 11 (release 1.0) beside it. Each standard cell
is counted with the unit of the first register whose fan-in cone reaches
it, so the split is an estimate. Positions are in um from the die's
lower-left corner, and the spread is the standard deviation of the cell
positions. Cells spread evenly over the whole core would have a spread of
49 um in x and 35 um in y.

================ ====== ========== ========== ========= ========= ==========
unit             cells  centroid x centroid y spread x  spread y  spread x
                                                                  run 11
================ ====== ========== ========== ========= ========= ==========
``u_stream_in``  145    5.0        61.7       5.1       2.3       4.9
``u_ctrl``       609    27.8       65.8       8.1       9.6       7.8
``u_detect``     1,210  15.7       86.2       13.5      8.4       14.3
``u_window``     2,861  55.2       99.0       27.8      7.9       28.5
``u_linebuf``    2,100  53.4       99.1       37.4      13.1      38.5
``u_regress``    17,911 93.9       79.4       33.0      12.1      34.8
``u_div0``       3,333  125.4      61.6       32.0      11.3      38.8
``u_div1``       1,620  119.8      54.8       36.4      9.9       49.6
``u_div2``       1,966  107.0      59.6       44.7      11.2      38.2
``u_div3``       1,581  108.0      57.8       44.5      12.7      36.3
``u_coef_rf``    2,210  58.8       26.0       13.5      8.6       12.4
``u_row_delay``  3,281  75.4       56.6       33.8      13.3      36.2
``u_lane0``      3,225  114.4      33.2       38.5      9.6       28.2
``u_lane1``      3,158  106.4      28.3       32.7      7.7       43.0
``u_tile_acc``   632    93.6       16.2       18.4      7.8       21.0
``u_tile_map``   482    89.8       30.1       39.5      11.9      16.9
``u_stream_out`` 112    159.6      55.0       21.4      2.0       13.1
``u_apb_regs``   1,066  79.1       13.6       19.5      8.9       18.2
================ ====== ========== ========== ========= ========= ==========

Most units sit along the data flow. The input buffer and the control are at
the west edge, the detector under the westmost line-buffer pair and the window
in and just under the line-buffer channels. The regression, a third of the
cells, fills the band below the window from x = 35 um to the east edge. The
output buffer is at the east edge beside its pins, the APB logic on the south
edge, and the tile accumulator and map logic beside the map SRAMs. The row
delay spreads between the window and the lanes, as its data does.

The dividers are stretched across the block, and the register file sits
apart from the units that it serves. A divider's recurrence registers
gather in the east and its quotient, offset and step registers towards the
middle, beside the register file that they write,
so its spread in x comes near that of an even spread over the core (32.0 to
44.7 um, 36.3 to 49.6 um in run 11). The register file is compact but lies
in the south-west, 48 to 56 um west of the lanes that read it; its read
multiplexers, which the estimate counts with the lanes, gather round it, and
lane 0 now spreads 38.5 um in x where lane 1 spread 43.0 um in run 11. An
inclusive region for the dividers and the register file in the east half,
between the regression band and the map SRAMs, was tried at placement in
run 14 (section 14.2 of its record): the global placer of this OpenROAD
keeps every other cell out of a region, so it acts as a fence, and each of
three regions brought the dividers together but cost 6 to 10% of wire,
since the file's read nets and the row delay had to cross or go round it.
Release 1.2 therefore has no region.

.. figure:: images/blois_mre_units.png

   Standard cells of release 1.2 (run 14) after placement, colored by unit,
   with the SRAMs in light grey. Drawn by ``make units_image`` from
   ``build/blois_mre/3_place.def``.

11 Power grid
=============

Signals use M1 to M7, and M8 and M9 carry only power. The grid layers are
given in the following table.

====== ============== ========= ========= ==================================
layer  use            width um  pitch um  note
====== ============== ========= ========= ==================================
M1, M2 rails          0.018     0.27      follow the rows
M5     straps         0.12      5.4       also 0.12 at 2.16 over each SRAM
M6     straps         0.288     5.4
M7     straps         0.544     21.6      carry the M8 mesh down to M6
M8     mesh           1.6       21.6
M9     mesh           1.6       21.6      the block's supply pins
====== ============== ========= ========= ==================================

Each SRAM's M4 supply pins are joined by the M5 straps over it. The core
straps stop 0.27 um from an SRAM's north and south edges, inside the 0.54 um
row cut, so that the rail of the row next to the SRAM gets a via stack at
every M5 strap. Along a rail the stacks stand 5.4 um apart, and a rail end in
a channel between SRAMs lies at most 5.4 um from the nearest one. M6 and M8
both run horizontally, so sparse M7 straps join them. Vias between M6 and M7
and between M8 and M9 are placed at a cut pitch of 0.078 um and 0.114 um, to
keep the via spacing rules. Static drop is at most 3% per rail, with 1.5 mW
for each 128 x 64 SRAM and 2.0 mW for each 256 x 64 SRAM. The drop inside the
block and the drop in the chip grid above it add, so the chip must leave the
block the share stated in the integration notes.

11.1 Power and static drop
--------------------------

Power is taken on the bench workload of the sign-off (35.4 us with two pixels
per cycle, ``clk`` at 850 MHz and ``pclk`` at 100 MHz), with the activity of
every pin from a simulation of the final netlist and the parasitics
extracted from the layout. Glitches are not counted. The sign-off gives
56.5 mW at TT for run 11. ``make unit_power`` (``scripts/unit_power.tcl``)
reads the same database, parasitics and activity and splits the power by
unit at TT and at SS. It gives 56.47 mW at TT, within 0.1% of the sign-off.
A unit owns its named registers, clock gates and SRAMs, and each
combinational cell is counted with the first register whose fan-in reaches
it, so the split of the logic is an estimate. Clock buffers are a group of
their own. Each SRAM counts its typical-only Liberty power, about 2.4 mW,
plus the power that the specification states for it, as the sign-off does.

The power of run 11 by unit is given in the following table, in mW.

========================== ======== ========= ======== ========= ========
unit                       cells    SRAMs     TT       SS        of TT
========================== ======== ========= ======== ========= ========
line buffers and window    5,900    23.60     26.39    25.94     46.7%
tile alias map             1,379    8.83      9.02     9.00      16.0%
regression                 18,230             6.66     5.57      11.8%
clock tree                 1,561              5.30     4.32      9.4%
correction lanes           10,562             4.35     3.67      7.7%
dividers                   8,642              2.31     1.97      4.1%
other top-level cells      3,128              0.96     0.82      1.7%
alias detector             1,316              0.68     0.56      1.2%
coefficient register file  2,563              0.39     0.35      0.7%
stream stages and control  1,048              0.35     0.30      0.6%
APB and crossings          1,124              0.07     0.07      0.1%
total                      55,453   32.44     56.47    52.58
========================== ======== ========= ======== ========= ========

Spare gates (432 cells) take 1 uW at TT, and taps, fill and decap have no
power in their Liberty views. The SRAMs take 32.4 mW, 57% of the total, and
13.0 mW of it is the specification's figure. Of the 24.0 mW in the cells at
TT, 15.3 mW is internal, 8.6 mW switching and 0.07 mW leakage. At SS the
cells take 20.1 mW, of which leakage is 0.63 mW, almost ten times that at
TT. The clock tree takes 5.3 mW at TT, 1.0 mW less than in run 8, with 51
fewer buffers. The block has one supply, so ``VDD`` and ``VSS`` each carry
the whole current: 80.7 mA at TT (0.70 V) and 83.5 mA at SS (0.63 V).

Release 1.2 gates each SRAM's clock with its chip enable (section 8),
since each SRAM's Liberty view charges its clock pin on every edge. The
sign-off gives 44.85 mW at TT for its release run (run 14), and ``make
unit_power`` 44.81 mW at TT and 41.03 mW at SS, as given in the following
table in mW, with release 1.1's (run 13b) beside it.

========================== ========= ========= ========= =========
unit                       TT 1.1    TT 1.2    SS 1.1    SS 1.2
========================== ========= ========= ========= =========
line buffers and window    26.24     19.68     25.82     19.28
tile alias map             8.98      4.41      8.97      4.40
regression                 6.63      6.58      5.54      5.51
clock tree                 5.65      5.31      4.61      4.32
correction lanes           4.29      4.22      3.62      3.57
other units                4.65      4.61      3.99      3.96
total                      56.44     44.81     52.55     41.03
========================== ========= ========= ========= =========

The SRAMs take 21.37 mW at TT, of which 13.0 mW is the specification's
figure, and the line-buffer SRAMs' clock pins run in 52.7% of the cycles
and the map SRAMs' in 0.2%.

The static drop is analysed by the sign-off at TT, at that power, with each
rail fed ideally over its eight M9 pins and the resistances of the kit. The
map of the worst drop in each 2.7 um tile is shown below (``make ir_map``,
``scripts/ir_map.py``), with the SRAM outlines and eight bands of 1.46 mV.

.. image:: images/blois_mre_ir.png
   :alt: Static drop of VDD and VSS over the die, run 11

The worst region is the north edge around the middle SRAM pairs. Each
SRAM's whole current enters the grid at one node in the analysis, which is
the worst node of each rail, at the supply pin of ``u_lb2``. The cells drop
most just south of ``u_lb1`` and ``u_lb2`` and in the channel between
``u_lb2`` and ``u_lb3``. The south-west quarter, far from the SRAMs, drops
less than 1.5 mV. The drop of run 11 against the limit of 3% is given in the
following table. The worst cell and the mean cell count every standard cell's
supply pin, the SRAMs aside.

====== ============ ============ =========== ============= ===========
rail   worst        worst cell   mean cell   limit         margin
====== ============ ============ =========== ============= ===========
VDD    11.7 mV      9.7 mV       3.2 mV      21.0 mV (3%)  9.3 mV
       1.67%                                               1.33 points
VSS    10.7 mV      9.4 mV       2.9 mV      21.0 mV (3%)  10.4 mV
       1.52%                                               1.48 points
====== ============ ============ =========== ============= ===========

The margin is the share of the drop left to the chip grid above the block
(integration notes, section 4). The drop at SS was not analysed. Its current
is 3.4% above that at TT and its limit of 18.9 mV is 2.1 mV lower, so the
VDD drop scaled with the current, about 12.1 mV or 1.9%, would leave about
6.8 mV. The power, the current and the drop rest on the SRAMs' typical-only
views and the specification's SRAM power, so they are estimates.

The 1.3 build of run 18 drops 1.34% on ``VDD`` and 1.22% on ``VSS`` at its
1.0 GHz power (50.22 mW at TT), and 1.24% and 1.13% at its 850 MHz power
(45.10 mW), with the worst node of each rail again at the supply pin of
``u_lb2``. Both lie within the block's share of 1.67% and 1.52%.

12 Clocking
===========

``clk`` is built as one tree from its pin at the middle of the south edge,
with BUFx4 to BUFx12 LVT buffers and wires estimated on M5, and routed on M4
and above. The register-file entry gates, the row-delay gates and the map
gates are leaves of the same tree. ``pclk`` has its own small tree from its
south-edge pin: a root buffer and one level of leaf buffers, since a middle
level that the builder may add would put the port registers 16 ps later at
SS. In shift mode both clocks run at 10 ns through the same trees.

The SRAM clock gates are taken off ``clk`` before the tree is built, so that
the builder does not give the SRAMs a macro tree of their own. Each SRAM
clock pin loads 25 fF, as much as 50 flip-flops, so its gate is sized to
ICGx4 and placed beside the pin. The gate's clock input is joined to the
ungated net of ``clk`` that brings the pin nearest the balancing target, of
the eight nearest nets whose loads lead the target by 70 to 160 ps, each
tried in turn. The gate takes 60 to 65 ps from its clock input to the pin at
SS.

The builder balances the branches behind clock gates against the free ones
only by their number of levels. After it, every arrival is measured at SS
with placement parasitics and brought towards a target arrival, the one that
99.5% of the register pins reach, in two rounds of two steps:

* a delay cell (BUFx2 or HB1 to HB4) is put ahead of the highest node whose
  sinks all lie at least 15 ps early, as large as their least lead allows
  (8 ps beyond it at most), with each cell's delay measured again after each
  round, and
* every buffer that drives sinks takes, of BUFx2 to BUFx16f, the size whose
  measured delay from its input to the mean of its sinks brings that mean
  nearest the target, within 65 ps of slew at the sinks, and each SRAM clock
  gate likewise takes one of ICGx2 to ICGx5.

The SRAM pins aim at the target, and each delay cell is legalized before it
is measured. Behind their gates the routed SRAM pins come 20 to 30 ps before
the tree stage's estimate, against 23 ps for the registers on average, so
they end among the early sinks, which their 50 ps of input hold needs.

The placement estimate takes every clock wire at the values of M5, while the
routed trunks of some gated branches do not follow them: in release 1.2 the
routed arrivals lay 25 ps before the estimate on average and 13 to 30 ps
before it by branch (run 14). The repair round therefore sizes the tree
again on the extracted parasitics of the final database. Every tree buffer
whose sinks leave a window of 24 ps round the median sink at SS takes, of
BUFx2 to BUFx16f, the size that brings its least and most sink nearest the
window, with at most 65 ps of slew at its loads, from the root down, so
that a whole branch moves before its leaves. Clock nets whose buffers keep
their size keep their wires in the reroute of the round.

Once the tree is built, each scan chain keeps its flops and is ordered again
by clock leaf (section 8), so that most shift paths run between flops of
one leaf. Hold is repaired to 8 ps over the SDC's uncertainty in the tree
and route stages, and to 10 ps in the repair round. Hold repair may use the
delay cells HB1 to HB4, each of which gives the delay of several buffers.

13 Spare gates
==============

Spare gates for metal-only changes stand in 48 groups on an 8 x 6 grid over
the core, moved along their row off the SRAMs and their halos. Each group has
a tie-low cell that holds every input of its spares, and one each of INVx2,
BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1 and DFFHQNx1, 384 spare
cells in all. The spares are kept from repair by dont_touch; the spare
flip-flop's clock is tied and is no sink of the clock tree.

Release 1.1 (section 6.3) took 20 spares from the four groups nearest the
APB registers, found by query, and rerouted every signal net on its guides,
so that no cell was added, moved or resized (run 13). Release 1.2 places all
48 groups again in full.
