Test chip imgchip
=================

``imgchip`` is the chip that karratha-cts is tested on. It is an imaging
pipeline in ASAP7: several image-pipeline tiles (``imgpipe``) filter vertical
strips of a frame, entropy coders (``entcoder``) on a divided clock compress the
results, and one stream merge (``strmerge``) collects the coded words into the
chip's output stream and returns flow-control credits to the pipelines. Every
master is hardened once and placed several times, so the top level sees the
paths that make clock trunk planning hard: between mirrored copies of one
master, between masters on one clock, and between the core and the divided
clock.

The RTL is in ``testchip/rtl``. The partition masters are ``imgpipe``,
``entcoder`` and ``strmerge``, and ``imgchip`` is the top.

Data flow
---------

A frame is cut into ``NPIPE`` vertical strips of equal width, one per pipeline.
Pipeline *k* receives its strip in raster order as 32-bit words of four 8-bit
pixels (pixel 0, the leftmost, in bits 7:0). It computes one 16-bit result per
pixel from the 5x5 window around it and sends the results to coder
``k mod NCODER`` on that coder's input ``k / NCODER``. Each coder sends code
words to the merge, which keeps them in one queue per pipeline and sends them
out on the chip's output stream. The merge returns credits to the pipeline
that produced the symbols, so the number of symbols in flight per pipeline is
bounded by its credit count and no buffer on the way can overflow.

The two pixel columns beyond a strip's left and right edge belong to the
neighbouring strips. Each pipeline therefore sends the first two pixels of
every row to its west neighbour (*k* - 1) and the last two to its east
neighbour (*k* + 1). The outer edges of the frame (west of pipeline 0, east of
the last pipeline) are tied to zero at the top. The sources of one frame's
strips must advance together, since a pipeline takes only two or three rows
more than its neighbours (one raster-order source for all strips will do).

Function of the masters
-----------------------

imgpipe
~~~~~~~

The pipeline keeps the last four rows of its strip in four line buffers
(``fakeram7_256x32``, one row per buffer, four pixels per word), so a strip can
be up to 1024 pixels wide. For each input word it reads the four buffers at the
word's column, writes the new word over the oldest row, and shifts the four new
pixel columns (five rows high) through a 5x5 window. The filter result for the
window centred on row *r* - 2, column *x* is

.. math::

   y = \mathrm{sat}_{16}\Big(\Big(\sum_{i=0}^{4}\sum_{j=0}^{4} c_{5i+j}\,
       p(r-4+i,\; x-2+j)\Big) \gg s\Big)

with signed 5-bit coefficients *c*, unsigned 8-bit pixels *p*, an arithmetic
right shift *s* and saturation to a signed 16-bit value. Pixels beyond the strip edge come
from the neighbours' edge words, and beyond the frame edge they are zero.
Results exist for rows 4 to *H* - 1 of a frame of *H* rows (centre rows 2 to
*H* - 3). Within a row, the results leave in the order of centre columns 2 to
*W* - 1 and then 0 and 1: the two right-hand centres need the east
neighbour's first pixels of the row, which arrive early, and the two left-hand
centres need the west neighbour's last pixels, which arrive only when the
neighbour has received its whole row. The last result of a frame carries
``res_last``.

In the full configuration the filter result *y* then passes a programmable
gain and offset stage before it is sent:

.. math::

   y' = \mathrm{sat}_{16}\big(((y \cdot g) \gg 6) + o\big)

with a signed 8-bit gain *g* in units of 1/64 (64 is unity), a signed 16-bit
offset *o* and an arithmetic right shift. With the reset values (*g* = 64,
*o* = 0) the stage passes *y* unchanged. For example, *g* = 96 and *o* = -100
turn *y* = 1000 into 1400. The stage adds three pipeline registers (before
the 16 x 8 multiplier, after it and after the saturation). The window stops
three results earlier than it would without them, so the output FIFO always
has room for the results inside the stage.

A result word leaves at most every second core cycle and only against a
credit. The pipeline starts with no credits after a stream-path reset and
counts the merge's credit pulses.

entcoder
~~~~~~~~

A coder has two input lanes, each with its own input FIFO and its own code
table (``fakeram7_256x32``, 256 entries). For each result *v* of a lane it
forms the difference *d* = *v* - *v*\ :sub:`prev` (modulo 2\ :sup:`16`, with
*v*\ :sub:`prev` = 0 at the start of a frame), maps it to an unsigned symbol
*u* = (*d* << 1) XOR (*d* >> 15) (zigzag), and looks up the table entry of *u*.
Symbols from 255 up use entry 255 as an escape code followed by the 16 bits of
*u*. A table entry holds the code length in bits 19:16 (0 to 12, larger values
count as 12) and the code, right-aligned, in bits 11:0.

Codes are packed MSB first into the 28-bit payload of a code word, and a code
never straddles two words. A word is closed when the next code does not fit,
when it holds four codes, or after the last symbol of a frame. The limit of
four codes keeps a partly filled word from holding all of a pipeline's credits.
Unused payload bits are zero.

.. table:: Code word

   ======= ==========================================
   bits    field
   ======= ==========================================
   31:29   number of codes in the word (1 to 4)
   28      last word of the frame
   27:0    codes, first code in the most significant bits
   ======= ==========================================

In the full configuration every lane has a mode register that selects the
predictor and the code. The predictor gives the value that is subtracted
from *v* in place of *v*\ :sub:`prev`:

.. table:: Coder mode, bits 2:1 (predictor)

   ===== ================================================================
   value prediction of the next result
   ===== ================================================================
   0     the last result *v*\ :sub:`1` (as above)
   1     2\ *v*\ :sub:`1` - *v*\ :sub:`2` (modulo 2\ :sup:`16`), linear
   2     (*v*\ :sub:`1` + *v*\ :sub:`2`) >> 1, both signed, the shift arithmetic
   3     zero, so the raw result is coded
   ===== ================================================================

Here *v*\ :sub:`1` and *v*\ :sub:`2` are the last two results of the frame.
Predictors 1 and 2 use *v*\ :sub:`1` for the second result of a frame, and
every predictor gives 0 for the first.

Mode bit 0 selects adaptive Rice codes instead of the table. The lane keeps a
magnitude estimate *A* (0 at the start of a frame), which follows every symbol
*u* of the frame as *A* := *A* - (*A* >> *r*) + *u*, with the rate
*r* = 3 + mode bits 4:3. A symbol is coded with the parameter
*k* = min(11, bit length of (*A* >> (*r* + 1))), taken before the symbol
updates *A*. With the quotient *q* = *u* >> *k*, a symbol with
*q* + *k* <= 11 gets a code of *q* + *k* + 1 bits, which is *q* zeros, a one and
the low *k* bits of *u*. Any other symbol is escaped as twelve zeros followed
by the 16 bits of *u*. For example, with *k* = 2 the symbol 9 (*q* = 2) is
coded as the five bits 00101. *A* is updated in the table mode too, so the
rate field matters only with bit 0 set. Rice codes are packed exactly as
table codes.

Each lane's input FIFO holds 32 results, as many as the pipeline has
credits. Both lanes share one output port, served alternately when both have
words. A lane takes frames of any length from one result.

strmerge
~~~~~~~~

The merge has four coder ports, each carrying two lanes, so it serves up to
eight pipelines. Lane *l* of the merge is input ``l / 4`` of coder ``l mod 4``.
A word taken from a coder port waits in a two-entry staging FIFO of that port.
Each lane has a queue of 64 words, spread over two single-port buffer memories
(``fakeram7_256x32``) by slot parity so that a write and a read can usually
go in the same cycle, and the staging FIFOs absorb the cycles where they
clash. The output takes the lanes round-robin. When a code word leaves its
queue, the merge returns as many credits to the lane's pipeline as the word
carries codes, one credit pulse per cycle.

After the last code word of a lane's frame the merge sends two trailer words
on that lane:

1. the CRC of the frame's code words, taken MSB first from each word and
   started from the configured seed (with the default seed this is
   CRC-32/MPEG-2: polynomial 0x04C11DB7, no reflection, no final inversion);
2. in the full configuration, and only when it is enabled, the frame number
   of the lane in bits 7:0 (other bits zero);
3. a summary, with the number of code words in bits 31:16 and the number of
   codes in bits 15:0, with ``out_last`` set.

The frame number counts the frames that the lane has closed since the last
stream-path reset, modulo 256, so the first frame after the reset carries 0.
With it a sink can tell a lost frame from a short one. The count runs whether or not its word is enabled.

After a stream-path reset the merge grants every lane 32 credits. The lane
queues hold 64 words and every word carries at least one code, so they can
never overflow.

Configuration
-------------

The configuration port is broadcast to every partition. A write is a
four-phase handshake on ``cfg_valid`` and ``cfg_ack``: the host holds
``cfg_valid``, ``cfg_addr`` and ``cfg_data`` until ``cfg_ack`` rises, then drops
``cfg_valid`` and waits for ``cfg_ack`` to fall. ``cfg_ack`` is the AND of the
acknowledges of all partitions, and a partition in its own-domain reset never
acknowledges. A partition may take one write twice, which is harmless because
every write sets a register or table entry to a value.

Address bits 11:10 select the master type and bits 9:0 the register.

.. table:: Configuration registers

   ============ ========= ===================================================== ==========
   cfg_addr     master    field                                                 reset
   ============ ========= ===================================================== ==========
   0x000-0x018  imgpipe   coefficient *c*\ :sub:`n` (n = 5i + j), signed,       0
                          bits 4:0
   0x020        imgpipe   shift *s*, bits 3:0                                   0
   0x021        imgpipe   last word of a strip row, *W*/4 - 1, bits 7:0 (>= 1)  1
   0x022        imgpipe   last row of a frame, *H* - 1, bits 9:0 (>= 4)         4
   0x023        imgpipe   gain *g*, signed, bits 7:0 (full only)                64
   0x024        imgpipe   offset *o*, signed, bits 15:0 (full only)             0
   0x400-0x4ff  entcoder  code table of lane 0, entry cfg_addr[7:0]             none
   0x500-0x5ff  entcoder  code table of lane 1, entry cfg_addr[7:0]             none
   0x600-0x601  entcoder  mode of lane cfg_addr[0], bits 4:0 (full only)        0
   0x800        strmerge  CRC seed                                              0xFFFFFFFF
   0x801        strmerge  frame number word enable, bit 0 (full only)           0
   ============ ========= ===================================================== ==========

Writes to addresses that name no register are acknowledged and ignored. Bits
outside a register's field, and code bits above an entry's length, are
ignored.

The code tables are memories and keep their contents through every reset.
The coder modes are reset with the coder's own domain, so a coder returns to
table codes with the last-result predictor after a coder-domain reset. A mode
must be written only while its lane has no frame in progress, because a
change takes effect with the next result. A lane has a frame in progress from
when its pipeline takes the first pixel word of the frame's row 4 until the
frame's summary word has left. The other registers of the pipelines and the
merge, the CRC seed and the frame number enable included, must be written
only while the chip holds no frame, from the last summary word until the next
frame's first pixel word. Writing the value a register already holds is
harmless at any time.

Port tables
-----------

Every master has one clock pin, ``clk``, and every port of a master is timed
on that clock: the core clock for ``imgpipe`` and ``strmerge``, the divided
clock for ``entcoder``. The port lists are exactly the same in the full and
the reduced configuration. Every input is registered at the partition
boundary and every output comes from a register, except that ``pix_ready``
and ``out_ready`` are used through their own registers as described below.

imgpipe
~~~~~~~

============== ========= ====== ============================================
port           direction width  use
============== ========= ====== ============================================
clk            in        1      core clock
rst_n          in        1      own-domain reset (configuration)
link_rst_n     in        1      stream-path reset
cfg_valid      in        1      configuration write request
cfg_addr       in        12     configuration address
cfg_data       in        32     configuration data
cfg_ack        out       1      configuration acknowledge
pix_valid      in        1      pixel word offered
pix_data       in        32     four pixels
pix_ready      out       1      pixel word accepted when high with pix_valid
west_out_valid out       1      edge word to the west neighbour
west_out_data  out       16     first two pixels of the row
west_in_valid  in        1      edge word from the west neighbour
west_in_data   in        16     its last two pixels of the row
east_out_valid out       1      edge word to the east neighbour
east_out_data  out       16     last two pixels of the row
east_in_valid  in        1      edge word from the east neighbour
east_in_data   in        16     its first two pixels of the row
res_toggle     out       1      changes with every new result
res_data       out       16     result
res_last       out       1      last result of the frame
credit         in        1      one credit per cycle high
============== ========= ====== ============================================

entcoder
~~~~~~~~

============== ========= ====== ============================================
port           direction width  use
============== ========= ====== ============================================
clk            in        1      divided clock
rst_n          in        1      own-domain reset (configuration)
link_rst_n     in        1      stream-path reset
cfg_valid      in        1      configuration write request
cfg_addr       in        12     configuration address
cfg_data       in        32     configuration data
cfg_ack        out       1      configuration acknowledge
in0_toggle     in        1      lane 0: changes with every new result
in0_data       in        16     lane 0 result
in0_last       in        1      lane 0 last result of the frame
in1_toggle     in        1      lane 1: changes with every new result
in1_data       in        16     lane 1 result
in1_last       in        1      lane 1 last result of the frame
code_toggle    out       1      changes with every new code word
code_data      out       32     code word
code_lane      out       1      lane of the code word
code_ack       in        1      copy of code_toggle once the merge took it
============== ========= ====== ============================================

strmerge
~~~~~~~~

============== ========= ====== ============================================
port           direction width  use
============== ========= ====== ============================================
clk            in        1      core clock
rst_n          in        1      own-domain reset (configuration)
link_rst_n     in        1      stream-path reset
cfg_valid      in        1      configuration write request
cfg_addr       in        12     configuration address
cfg_data       in        32     configuration data
cfg_ack        out       1      configuration acknowledge
in_toggle      in        4      per coder port: changes with every new word
in_data        in        128    per coder port: code word, port *i* in bits
                                32i+31:32i
in_lane        in        4      per coder port: lane of the word
in_ack         out       4      per coder port: copy of in_toggle once taken
credit         out       8      per merge lane: one credit per cycle high
out_valid      out       1      output word valid (always taken)
out_data       out       32     code word or trailer
out_lane       out       3      merge lane of the word
out_last       out       1      summary trailer, last word of the lane's frame
out_ready      in        1      sink can take words
============== ========= ====== ============================================

imgchip
~~~~~~~

All chip ports except ``test_clk`` are timed on the core clock.

============== ========= =========== =========================================
port           direction width       use
============== ========= =========== =========================================
clk            in        1           core clock
test_clk       in        1           test clock
test_mode      in        1           1 selects test_clk and bypasses the
                                     divider
core_rst_n     in        1           core clock domain reset, asynchronous
                                     assertion
coder_rst_n    in        1           divided clock domain reset, asynchronous
                                     assertion
cfg_valid      in        1           configuration write request
cfg_addr       in        12          configuration address
cfg_data       in        32          configuration data
cfg_ack        out       1           AND of all partitions' acknowledges
pix_valid      in        NPIPE       pixel word offered, one bit per pipeline
pix_data       in        32 x NPIPE  pixel words, pipeline *k* in bits
                                     32k+31:32k
pix_ready      out       NPIPE       pixel word accepted
out_valid      out       1           output word valid
out_data       out       32          output word
out_lane       out       3           merge lane
out_last       out       1           summary trailer
out_ready      in        1           sink can take words
============== ========= =========== =========================================

Handshakes
~~~~~~~~~~

``pix_valid`` and ``pix_ready`` form an ordinary valid/ready pair: a word is
taken at a rising edge where both are high. ``pix_valid`` may fall, and
``pix_data`` change, without a transfer. ``pix_ready`` is a register, so the
pipeline keeps room for the words it may take before it can lower it.

On the output stream every cycle with ``out_valid`` high transfers a word.
``out_ready`` is registered inside the merge before use, so a word can appear in
cycle *n* only if ``out_ready`` was high in cycle *n* - 2, and a sink must be
able to take two words after it lowers ``out_ready``.

The ports between a pipeline and a coder use a toggle: a new result is marked
by a change of ``res_toggle`` and held for at least two core cycles, so the
coder sees it on the divided clock whatever the clock phase, and a level seen
twice is taken once. The coder's input FIFO holds as many results as the
pipeline has credits, so this port needs no back-pressure. Between a coder and
the merge the toggle is answered: the merge copies ``code_toggle`` to
``code_ack`` when it takes the word, and the coder holds the word until then.

Edge words and credits run between partitions on the core clock as one-cycle
pulses. An edge FIFO in the receiving pipeline holds four words, which is more
than a neighbour can send ahead (two rows of the east neighbour, three of the
west neighbour). A tied-off edge input offers a zero word in every cycle and
its FIFO simply stays full.

Clocks
------

``clk`` drives the core clock through the test clock mux ``u_tmux`` (net
``clk_root``). The divider register ``u_div`` toggles on ``clk_root`` and the
bypass mux ``u_bypass`` gives the divided clock (net ``clk_div``): the divider
output when ``test_mode`` is 0, and ``clk_root`` when it is 1. Every cell of
this clock structure is a kit cell instantiated by name.

.. table:: Top-level clock cells

   ====================== ======================= ==============================
   instance               cell                    function
   ====================== ======================= ==============================
   u_tmode_inv            INVx1_ASAP7_75t_R       test_mode inverted
   u_func_req             OR2x2_ASAP7_75t_R       clk side request (low active)
   u_func_sync, u_func_en DFFLQNx1_ASAP7_75t_R    clk side enable, falling edge
   u_func_inv             INVx1_ASAP7_75t_R       clk side enable
   u_func_gate            AND2x2_ASAP7_75t_R      gated clk
   u_test_req             OR2x2_ASAP7_75t_R       test_clk side request
   u_test_sync, u_test_en DFFLQNx1_ASAP7_75t_R    test_clk side enable, falling
                                                  edge
   u_test_inv             INVx1_ASAP7_75t_R       test_clk side enable
   u_test_gate            AND2x2_ASAP7_75t_R      gated test_clk
   u_tmux                 OR2x2_ASAP7_75t_R       clock mux output, net clk_root
   u_div                  DFFHQNx1_ASAP7_75t_R    divide by two, QN fed back to D
   u_bypass               AO22x2_ASAP7_75t_R      bypass mux, net clk_div
   ====================== ======================= ==============================

Each side of the test clock mux enables its clock only after the other side's
enable has fallen, through two flops on the falling edge of its own clock.
``clk_root`` switches without a glitch, but ``clk_div`` can get a short pulse
when ``test_mode`` changes, so ``test_mode`` must change only while
``core_rst_n`` and ``coder_rst_n`` are both low. Both clocks must run while
``test_mode`` changes, and the clock that ``test_mode`` does not select must
run for at least two cycles after power-up and after each change of
``test_mode``. The divider output
is taken from QN, so the divided clock starts inverted with respect to a
Q-based divider. That is intended and must be kept by any clock tree.

A path between the core and the divided clock is an ordinary single-cycle
path, because both come from ``clk_root``. There is no multicycle or false path
inside a clock.

Resets
------

Each clock domain has its own reset port, so either domain can be reset
alone. The top synchronises the ports into four resets, each asserted
asynchronously and released on its clock through two flops:

============== ============ ============================= =====================
reset          clock        asserted by                   drives
============== ============ ============================= =====================
core_reset_n   clk_root     core_rst_n                    rst_n of pipelines
                                                          and merge
coder_reset_n  clk_div      coder_rst_n                   rst_n of coders
link_div_n     clk_div      core_rst_n or coder_rst_n     link_rst_n of coders
link_core_n    clk_root     link_div_n                    link_rst_n of
                                                          pipelines and merge
============== ============ ============================= =====================

``rst_n`` resets a master's own-domain state (configuration registers and the
configuration handshake). ``link_rst_n`` resets everything on the stream path
(FIFOs, queues, sequencers, handshake toggles, credit counters and the merge's
CRC states) and holds every handshake toggle at 0. The code tables and line
buffers are memories and are not cleared. A low pulse of any length on a reset
port resets its domains.

The port handshake registers (``cfg_ack``, ``pix_ready``, ``out_valid``, the
toggles and acknowledges between the masters, the edge-word valids and the
credit pulses) clear as soon as their reset is asserted, and the rest of a
master at its next clock edge. So no port signals a transfer at the first edge
after a reset port falls, and a configuration write that the reset cuts off is
not acknowledged. The host holds it through the reset, and the partition takes
it after the release.

The rule for a reset of one clock domain alone is:

1. Either domain's reset asserts the stream-path reset of both domains, so it
   blocks transfers and flushes the stream path everywhere. Frames in flight
   are lost, and words already sent on the output stream stay valid.
2. No port accepts a transfer while the logic behind it is in reset:
   ``pix_ready`` and ``cfg_ack`` are low, and the handshake registers of the
   coder and merge ports are held.
3. The core-clock stream-path reset is released two core cycles after the
   divided one, so every master on the stream path is out of reset when the
   merge starts to grant credits. Each pipeline restarts with no credits and
   the merge grants each lane its full count, one pulse per cycle.
4. Own-domain state survives a reset of the other domain: the pipelines'
   coefficients and sizes and the merge's CRC seed survive a coder-domain
   reset, and the code tables survive any reset.
5. After any reset every pipeline starts a new frame at row 0, so the source
   must restart its frames.

After the release of a reset port, ``pix_ready`` and ``cfg_ack`` are first
seen high at the rising core-clock edges below, counted from the release (the
first edge after it is edge 1). In the functional mode the count moves by one
with the divider's phase. ``cfg_ack`` is given for a write held through the
reset.

============================ ==================== =================== ===========
port released                mode                 ``pix_ready``       ``cfg_ack``
============================ ==================== =================== ===========
``core_rst_n``               functional           7 or 8              5
``coder_rst_n`` or both      functional           7 or 8              8 or 9
any                          test                 6                   5
============================ ==================== =================== ===========

For example, take a pipeline with 32 credits that has 3 symbols inside its
coder when ``coder_rst_n`` alone is pulsed. The coder discards them, but the
pipeline's credit counter and the merge's queues are flushed as well, and the
merge grants 32 credits again when the core side leaves reset. Without rule 1,
the pipeline would be left with 29 credits, and after a few such resets it
would stop for good.

Arrangements
------------

========= ========= ====== ===== ====== ========================================
name      pipelines coders merge SRAMs  use
========= ========= ====== ===== ====== ========================================
a1        4         4      1     26     first release, full size
a2        6         3      1     32     second release, full size
r1        2         1      1     0      CI, reduced masters
========= ========= ====== ===== ====== ========================================

In a1 the coders' input 1 is unused and tied off. In a2 pipelines *k* and
*k* + 3 share coder *k*.

Configurations and how they are chosen
--------------------------------------

Every master has one parameter, ``REDUCED`` (default 0, full size). The
reduced masters keep the port lists and the data formats but do less, so the
CI flow is fast. The function changes as follows.

======================= ======================== ==============================
item                    full                     reduced
======================= ======================== ==============================
imgpipe taps            all 25                   5, at n = 2, 10, 12, 14, 22
                                                 (a cross of reach 2)
imgpipe coefficient     5 bits                   2 bits (register bits 1:0,
                                                 signed)
imgpipe pixel           8 bits                   top 2 bits of each pixel
                                                 (*p* >> 6)
imgpipe line buffer     fakeram7_256x32, strip   2 words of flops, strip of
                        up to 1024 pixels        8 pixels
imgpipe gain, offset    8-bit gain, 16-bit       none
                        offset
entcoder code table     fakeram7_256x32, 256     4 entries of flops, escape
                        entries, escape at 255   at 3
entcoder code length    up to 12 bits            up to 3 bits (larger values
                                                 count as 3)
entcoder modes          four predictors, table   last-result predictor,
                        or adaptive Rice codes   table codes
entcoder input FIFO     32                       1
codes per word          up to 4                  1
strmerge credits        32 per lane              1 per lane
strmerge lane queue     64 words in two          1 word in flops
                        fakeram7_256x32
strmerge staging FIFO   2 per port               1 per port
strmerge CRC            CRC-32, 0x04C11DB7       CRC-8, polynomial 0x07,
                                                 started from seed bits 7:0
                                                 and sent in bits 7:0 of its
                                                 trailer word, the other bits
                                                 zero
strmerge summary counts 16 bits                  8 bits
strmerge frame number   8 bits, optional         none
                        trailer word
======================= ======================== ==============================

In the reduced masters, writes to the full-only registers and to table entries
4 to 255 are acknowledged and ignored.

A master is built reduced by setting ``REDUCED`` at its own synthesis, with
``export VERILOG_TOP_PARAMS = REDUCED 1`` in its ORFS configuration. The top
``imgchip`` takes ``NPIPE`` and ``NCODER`` and is synthesised with the masters
as black boxes taken from their Liberty views, so its master instances carry
no parameters. ``imgchip`` also has a parameter ``REDUCED``, which is for
simulation only: it selects, through generate blocks, instances of the reduced
masters. The top flow never sets it.

Because the instances sit in generate blocks, their names in the synthesised
top are ``g_pipe0.u_pipe0`` to ``g_pipe7.u_pipe7``, ``g_coder0.u_coder0`` to
``g_coder3.u_coder3`` and ``g_merge.u_merge``. The memory instances inside the
full masters are ``g_ram.u_line0`` to ``g_ram.u_line3`` (imgpipe),
``g_ram.u_table0`` and ``g_ram.u_table1`` (entcoder) and ``g_ram.u_buffer0``
and ``g_ram.u_buffer1`` (strmerge).

Cell counts
-----------

The counts below are the "Number of cells" of the ORFS synthesis report
(``synth_stat.txt``), memory macros included. Hardening adds tap cells and
repair buffers. We measured that share on the hardened masters as the ratio of
the placed count to the synthesis count of the same RTL: 13,888 / 13,556 =
1.024 for ``imgpipe``, 10,466 / 10,223 = 1.024 for ``entcoder`` and 9,509 /
8,507 = 1.118 for ``strmerge``. The synthesis target of a master is its placed
target divided by its ratio, and a count within 2 % of it is taken as met.

========= ========= ================ ====== ================= =========== ===========
master    cells     placed target    ratio  synthesis target  difference  reduced
========= ========= ================ ====== ================= =========== ===========
imgpipe   14,520    about 15,000     1.024  14,650            -0.9 %      3,049
entcoder  11,777    about 12,000     1.024  11,700            +0.7 %      3,058
strmerge  9,001     about 10,000     1.118  8,950             +0.6 %      5,398
========= ========= ================ ====== ================= =========== ===========

The ratios were measured before the gain and offset stage, the coder modes and
the frame number were added. Hardened from the current RTL, the masters have
14,963 (``imgpipe``), 11,910 (``entcoder``) and 9,970 (``strmerge``) cells as
placed, ratios of 1.031, 1.011 and 1.108, so the chip in a1 has 117,462 cells
in its partitions and 26 memories.

They come from ``make rtl-count``, which runs the stock synthesis step once per
master and configuration in ``build/rtl/count/MASTER-SIZE``::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=build/rtl/count/MASTER-SIZE/config.mk synth

with ``PLATFORM = asap7``, ``SYNTH_HDL_FRONTEND = slang``, ``CORNER = WC``,
``SYNTH_HIERARCHICAL = 0``, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``, no
``SYNTH_ARGS``, ``VERILOG_TOP_PARAMS = REDUCED 0`` or ``REDUCED 1``, the
``fakeram7_256x32`` LEF and Liberty as additional views, and
``ASAP7_USE_VT = RVT`` for ``imgpipe`` and ``strmerge`` and ``LVT`` for
``entcoder``. ``strmerge`` is counted in RVT, although it is hardened with LVT
and SLVT logic as well. The reduced masters are above the 1,000
to 2,500 cells they were meant to have. Most of their area is the fixed
32-bit word path and the per-lane state of eight merge lanes, which the
reduced configuration keeps.

Verification
------------

``make rtl-lint`` runs ``verilator --lint-only -Wall`` on every master in both
configurations and on the top in a1, a2 and r1, and reads every master and the
top (masters as black boxes) through ``read_slang``. The dropped coder (see
`Netlist drop`_) is linted and read in the same way. The waivers are in
``testchip/rtl/lint.vlt``, each with its reason.

``make rtl-sim`` builds the testbench in ``testchip/tb`` for a1, a2 (full
masters), a2-drop (a2 with the dropped coder) and r1 (reduced masters) and
runs it. A C++ harness drives the chip
ports, and a C++ reference model written from this document computes the
expected output words of every frame. The harness checks every output word,
its lane and ``out_last`` in order, and the output handshake timing. It also
checks that no pixel is accepted during the stream-path reset, that no credit
is granted while a master on the stream path is in reset, that ``cfg_ack`` is
low while a partition is in reset, and, whenever the stream has drained, that
every pipeline holds its full credit count and the merge owes none. A monitor
in the testbench wrapper (``tb_imgchip``) fails the run if a mode write
reaches a coder lane inside a frame, that is, after the frame's first result
has entered the lane's input FIFO and before its last result is issued.

At the end of a run the harness prints one line for every coder input that a
pipeline feeds, which includes input 1 of every coder in a2 and r1. The line
gives the words checked on the input's merge lane and the number of single
resets of each domain that found symbols of its pipeline in flight, and the
run fails if any of the three is zero. In a2 with seed 1, for example::

   coder 0 input 1 (pipeline 3, lane 4): 5024 words checked, in flight at 4 core-domain and 5 coder-domain resets

One run goes through these phases in order:

.. table:: Phases of one run

   ==================== ========================================================
   phase                stimulus
   ==================== ========================================================
   configuration        all tables and registers through the handshake, with
                        the gain, offset, coder modes and frame number enable
                        drawn at random
   random frames        random gaps at the pixel sources and random
                        back-pressure at the output, then heavy stalls, then
                        none
   Rice cap             full masters only: four frames that hold the adaptive
                        Rice parameter at 10, at 11 and above its cap
   frame number wrap    full masters only: frames with the frame number word
                        enabled, in batches of 32, until every lane has closed
                        264 frames since the last stream-path reset
   single resets        eight resets of one domain alone in mid-traffic,
                        alternating between ``coder_rst_n`` and
                        ``core_rst_n``, each followed by an access in the first
                        cycle after the release (pixels after a coder-domain
                        reset, a configuration write after a core-domain reset)
                        and by frames that must drain with all credits back
   both resets          a reset of both domains, then new registers and frames
   reset in an          each reset port alone and both, asserted a quarter
   acknowledge          period into a cycle with ``cfg_ack``, ``pix_ready`` and
                        ``out_valid`` high; all three must be low at every edge
                        while the reset is held, the host holds its write, and
                        the frames after the release must show the write
                        (coefficient 12, or the lane 0 mode after a
                        coder-domain reset of a full chip)
   test mode            frames in test mode, with a coder-domain reset and the
                        three resets in an acknowledge cycle, and frames after
                        switching back
   ==================== ========================================================

The random pictures are mostly smooth (so that short codes and packed words
occur) and partly random (so that escapes occur). The coder tables are written
once at the start. The registers are written again after every core-domain
reset and around the Rice cap and frame number phases, but not after a
coder-domain reset, so the run also shows that own-domain state survives a
reset of the other domain. Registers without reset start from random values.

Random frames seldom show a wrong cap on the Rice parameter. Once the
parameter is at its cap, every symbol from 2048 up is escaped, and an escape
looks the same whatever the parameter. The Rice cap frames therefore set only
the centre tap (15 or -16), a shift of 0 and a gain of 127, so a result
follows its pixel, and lane 0 codes the raw result with Rice codes
(predictor 3, random rate). The rows of each strip sit at levels from one of
three bands (16 to 45, 45 to 90 and 90 to 255 for a parameter near 10, at 11
and above the cap), and a quarter of the pixels are dark (0 to 30), so their
symbols stay below 2048 and get codes of their own. The model counts those
codes, and the run fails unless at least 16 were checked with *k* = 10, with
*k* = 11 and with the parameter held at the cap. The run also fails unless
some frame number past 255 was checked.

The reference model itself is checked first against a frame worked by hand
(``tests/cases/testchip/halo_frame.txt``), with constant strips and taps
that make the tied-off frame edges and both edge exchanges visible in the
results. ``rtl-sim`` then runs four checks on a bad input, and fails if one of
them passes or fails without the expected report:

.. table:: Runs on a bad input

   ================================ =========================================
   run                              bad input and expected report
   ================================ =========================================
   model check                      one expected word of the hand-worked
                                    frame changed, reported as a mismatch
   r1, ``+plant``                   one reference word changed, reported as a
                                    mismatch of an output word
   a1, ``+mode_in_frame``           one mode write, of the value the lane
                                    already has, while lane 0 of coder 0 is
                                    inside a frame, reported by the monitor
   a2, ``+idle_resets``             every single reset taken only after the
                                    stream has drained, reported as a coder
                                    input without a reset in flight
   ================================ =========================================

From a clean build ``rtl-sim`` takes about 30 seconds with three cores.

Verilator evaluates the divided clock after the core-clock registers of the
same edge, so in simulation a coder samples core outputs just after the edge
rather than just before it. Every port between the two clocks holds its data
for at least two core cycles, so both orders give the same result.

Modes and constraints
---------------------

The chip is timed in two modes, each with its own SDC: ``testchip/sdc/imgchip_func.sdc`` and
``testchip/sdc/imgchip_test.sdc``, in ps and fF. In both, the clock that reaches the partitions is a generated
clock on the test mux output ``u_tmux/Y``, and the coders' clock is a generated clock on the bypass mux output
``u_bypass/Y``. The two modes differ only in the root port, the value held on ``test_mode`` and the divider.

.. table:: Clocks of the two modes (*P* is the core period)

   ====== ========== ============== ========== ==================================================
   mode   clock      defined on     period     definition
   ====== ========== ============== ========== ==================================================
   func   clk        port clk       *P*        ``test_mode`` held at 0
   func   clk_root   u_tmux/Y       *P*        combinational from ``clk``
   func   clk_div    u_bypass/Y     2\ *P*     divided by two from ``clk_root``
   test   test_clk   port test_clk  2\ *P*     ``test_mode`` held at 1
   test   clk_root   u_tmux/Y       2\ *P*     combinational from ``test_clk``
   test   clk_div    u_bypass/Y     2\ *P*     combinational from ``clk_root``, divider bypassed
   ====== ========== ============== ========== ==================================================

``clk_root`` is a combinational clock so that it can be the master of ``clk_div``. OpenSTA then traces the
divided clock's latency from the mux output, and never through the mux's enable registers, whose
clock-to-output would otherwise be added to it. ``clk_div`` is defined on the bypass mux and not on the
divider's QN, because the stock tree builder stops at a clock defined on a register output. The test clock runs at
twice the core period, so the coder paths, which are not divided in the test mode, keep the time they have in the
functional mode.

The other constraints are the same in both modes:

- clock uncertainty of 20 ps for setup and 5 ps for hold, as in the partitions;
- a clock transition limit of 60 ps and a capacitance limit of 150 fF on every net, below the kit's Liberty limits
  (320 ps on cells, 227 ps at the memories' clock pins, and 184 fF and more on clock buffers from x4 up);
- a data transition limit of 320 ps, the kit's cell limit, on every pin. The partitions' timing views carry no
  limit on their input pins, so without it the top's repair left a long pipeline edge net into ``g_pipe2`` at
  1.39 ns of slew, which the views time as harmless and flat timing carries into the partition;
- a 10 % early and late derate on the memories, whose single typical view stands for both corners;
- port budgets of 40 % of the mode's period outside the chip, counted from the mean clock arrival at the
  registers, with a 30 ps input transition and a 5 fF load, so a partition port that leaves 60 % of the period
  outside gives 20 % to the top's wires and buffers;
- the reset ports, which assert asynchronously, carry a bound of half the period with the clock latency ignored,
  and no hold check.

The 5 % early and late derates are not in the SDCs. The top flow's repair sessions and the judge each set them for
the one corner they have loaded.

Period
------

The core period *P* is 1140 ps, so the divided clock and the test clock run at 2280 ps. The partitions were
hardened at 1000 ps, the fastest period at which the merge closes, so their internal paths keep at least 90 ps of
slack on the chip. The period is set by the chip's worst path in the baseline: the stock tree followed by the top
flow's repair, routing and extraction, timed flat by the judge at the slow corner in the functional mode with the
5 % derates. It must leave a worst negative slack of 5 to 10 % of the period, so the tool is judged on a chip whose
clock is near its limit.

The worst path runs from the configuration inputs to the configuration registers of ``g_pipe2.u_pipe2``, the
partition farthest from the pins along the broadcast. Its input delay is 40 % of the period and the rest of it,
*d*, does not depend on the period, so

.. math::

   \mathrm{slack}(P) = 0.6\,P - d.

A slack of -7.5 % of the period, the middle of the range, needs 0.6\ *P* - *d* = -0.075\ *P*, that is
*P* = *d* / 0.675. The range of 5 to 10 % holds for *d* between 0.65\ *P* and 0.70\ *P*.

.. table:: Period calibration on a1

   ============================================ ======== ========== ========= =========
   baseline                                     *P*      worst      *d*       next *P*
   ============================================ ======== ========== ========= =========
   placed top, estimated parasitics             1000 ps  -242.1 ps  842.1 ps  1250 ps
   routed top, extracted parasitics             1250 ps  -44.7 ps   794.7 ps  1180 ps
   routed top, extracted parasitics             1180 ps  -89.0 ps   797.0 ps  kept
   grown masters, routed and extracted          1180 ps  -29.6 ps   737.6 ps  1090 ps
   same routed top, timed at 1090 ps            1090 ps  -83.6 ps   737.6 ps  kept
   repair on the global routes added            1090 ps  -74.3 ps   728.3 ps  kept
   data transition limit of 320 ps added        1090 ps  -113.8 ps  767.8 ps  1140 ps
   same sources, rebuilt at 1140 ps             1140 ps  -83.5 ps   767.5 ps  kept
   masters with asynchronous port clears        1140 ps  -76.0 ps   760.0 ps  kept
   ============================================ ======== ========== ========= =========

The first estimate came from the placed top, and routing took 47 ps off *d*, so the period was set again from the
routed and extracted baseline: *P* = 794.7 / 0.675 = 1177 ps, rounded to 1180 ps, for an expected worst slack of
0.6 x 1180 - 794.7 = -86.7 ps, or 7.3 % of the period. The routed baseline at 1180 ps came out at -89.0 ps, 7.5 %
of the period, on the same path.

The masters were then grown to their cell targets and hardened again, and their configuration inputs came out
faster, so the routed baseline at 1180 ps had only -29.6 ps (2.5 %). With *d* = 737.6 ps the period became
737.6 / 0.675 = 1093 ps, rounded to 1090 ps. Timing that same routed baseline at 1090 ps gave -83.6 ps, as the
formula says, and 7.7 % of the period. The baseline rebuilt at 1090 ps came out at -87.3 ps after its own repair.

The top flow then gained the stock flow's repair on the global routes and a clock wire estimate fitted to
extraction. The baseline rebuilt with them came out at -74.3 ps, 6.8 % of the period, so the period was kept.

The data transition limit then let the top's repair buffer every long net into a partition. The worst path stayed
the same, but the baseline rebuilt at 1090 ps came out at -113.8 ps, 10.4 % of the period. With *d* =
767.8 ps the period became 767.8 / 0.675 = 1137.5 ps, rounded to 1140 ps, for an expected worst slack of
0.6 x 1140 - 767.8 = -83.8 ps (7.4 %). The baseline rebuilt at 1140 ps came out at -83.5 ps (7.3 %) on the same
path. With the masters hardened again, their port handshakes clearing asynchronously, it came out at -76.0 ps
(6.7 %), so the period was kept, and that baseline is the one the tool is judged against.

An arrangement can set its own period with a ``period`` line, and the top flow then writes copies of the two mode
SDCs with that core period under ``build/top/ARRANGEMENT/sdc``. a1 keeps the SDCs' own 1140 ps. a2 is five columns
wide against a1's three, and at 1140 ps its routed baseline came out at -276.3 ps (24.2 %). The worst path ran from
the configuration acknowledge of ``g_coder2.u_coder2``, launched on the divided clock, to the chip output
``cfg_ack``. Its output delay is 40 % of the period and it is captured one core period after the launch, so the
same formula holds, with *d* = 0.6 x 1140 + 276.3 = 960.3 ps and *P* = 960.3 / 0.675 = 1422.6 ps, rounded to
1420 ps.

.. table:: Period calibration on a2

   ============================================ ======== ========== ========= =========
   baseline                                     *P*      worst      *d*       next *P*
   ============================================ ======== ========== ========= =========
   routed top, extracted parasitics             1140 ps  -276.3 ps  960.3 ps  1420 ps
   same sources, rebuilt at 1420 ps             1420 ps  -110.0 ps  962.0 ps  kept
   masters with asynchronous port clears        1420 ps  -145.8 ps  997.8 ps  1480 ps
   same sources, rebuilt at 1480 ps             1480 ps  -101.9 ps  989.9 ps  kept
   ============================================ ======== ========== ========= =========

The a2 baseline rebuilt at 1420 ps came out at -110.0 ps (7.7 %), on the configuration broadcast into
``g_pipe4.u_pipe4``. When the masters were hardened again with their port handshakes clearing asynchronously, the
same path came out at -145.8 ps (10.3 %), so the period became 997.8 / 0.675 = 1478 ps, rounded to 1480 ps. The
baseline rebuilt at 1480 ps came out at -101.9 ps (6.9 %), and that is the a2 period.

The coder's netlist drop runs at a period of its own (``drop_period``), since its baseline sees the same
broadcast with other delays. The first drop's baseline at 1420 ps had -64.1 ps (4.5 %, *d* = 916.1 ps), which
gave 1360 ps. With the new masters the drop's *d* was taken as 916.1 ps plus the 35.8 ps by which a2's had grown,
951.9 ps, for 951.9 / 0.675 = 1410 ps, and its baseline at 1410 ps came out at -115.5 ps (8.2 %).

IR-drop budget
--------------

The static IR-drop limit is 5 % of the supply, 35 mV at the typical corner's 0.70 V. A register inside a
partition sees the drop of the top grid at the partition's supply pins plus the drop of the partition's own grid,
so the limit is shared between the two levels:

.. table:: IR-drop budget

   ================================================ ======= =========
   level                                            share   at 0.70 V
   ================================================ ======= =========
   top grid, from the supply to a partition's pins  3.5 %   24.5 mV
   partition grid, from its pins to a cell          1.5 %   10.5 mV
   whole chip                                       5.0 %   35.0 mV
   ================================================ ======= =========

The partition gets the smaller share because its grid is short and dense: at most 94 um of M5 straps 2.976 um
apart over M1 and M2 rails, carrying only its own current. The top grid carries the current of every partition
over M6 straps 5.4 um apart across the whole core, from supply points at the die's edge. IR drop is not closed in
this project. ``make signoff-ir`` on the a1 trunk top of the release run at e6a7cf0 read 171.6 mV (24.5 %) at
``g_pipe1``, seven times the top's share, because the whole core's current reaches the middle over M6 alone; the
baseline top of the same run read the same. The partitions' grids were not analysed.

Netlist drop
------------

The netlist drop is a revised ``entcoder`` that the chip takes without a new floorplan. Its source,
``testchip/rtl/drop/entcoder.sv``, has the module name, parameter and ports of ``testchip/rtl/entcoder.sv`` and
differs from it only in the clock of the two input FIFOs. Each FIFO is clocked through a kit clock gate
(``g_lane[0].u_gate`` and ``g_lane[1].u_gate``, ``ICGx2_ASAP7_75t_L``), which is enabled in the cycles with a push,
a pop or the stream-path flush. These are the only cycles in which a FIFO changes state, so the coder's outputs are
the same cycle for cycle and the reference model needs no change. The FIFOs hold 1,120 of the coder's 1,918 clock
pins, and in a1 input 1 never takes a result, so the 560 clock pins of its FIFO are clocked only during a flush. In
simulation a2-drop gives the same figures as a2 (68,593 cycles and 28,309 words checked with seed 1).

We left ``testchip/rtl/entcoder.sv`` as it was instead of giving it a parameter for the gates.
``flow/partition/harden.sh`` hashes the master's source into the full build's layout stamp, so any edit, even one
that synthesises to the same netlist, would harden the full coder again, and a1 and a2 must keep the coder that
their frozen baselines were built with.

The drop is built with ``make part-drop-entcoder`` (``make part-drop`` builds every master that has a drop), which
runs ``harden.sh entcoder drop`` into ``build/part/drop/entcoder``. It is the flow of the full master, with the same
outline, macro placement, grid, constraints and settings. The data pins are placed by the pin placer, which follows
the netlist, so the drop copies the full build's pin placement (``3_2_place_iop.tcl`` in the full build's results)
into its own pin script after the clock pin of ``pins.tcl``. The full build must therefore exist first, and
``PART_FULL_BUILD`` names its folder when it is not ``build/part/full/entcoder``. Once the views are written, the
drop fails unless the outline and every pin of its abstract match the full build's abstract.

The gates move the latency through the tree builder. It treats the two gates like the memories, as sinks of its
macro tree, builds a tree of its own behind each gate, and then balances the trees with delay buffers (11 in the
drop, 3 in the full coder). Every group of clock pins ends up later:

.. table:: Mean arrival of the rising entry edge at 20 ps entry slew, by group of clock pins

   ================ ====== ============ ============ ============ ============
   group            pins   full, slow   drop, slow   full, fast   drop, fast
   ================ ====== ============ ============ ============ ============
   memories         2      176.2 ps     239.3 ps     104.1 ps     139.1 ps
   FIFO registers   1,120  198.8 ps     223.6 ps     116.3 ps     129.7 ps
   other registers  796    198.6 ps     221.7 ps     116.2 ps     129.6 ps
   ================ ====== ============ ============ ============ ============

The latency tables below compare the sink mean of the two builds. The drop was hardened with ``make part-drop``
at commit 4398d92, against the full coder of the same commit, and both were built in a clean clone by
``make part-full`` and ``make part-drop``. The full coder's figures are those of the fourth full-size partition
run. The drop's sweep starts 0.3 ps lower at the slow corner and 0.1 ps lower at the fast corner, because it
starts at the sharpest slew of any clock buffer inside the master. Its entry capacitance is 1.362 fF against
1.429 fF (slow corner). The mean moves by 24.0 ps (rising) and 27.7 ps (falling) at the slow corner and by 13.4 ps
at the fast corner, well above the trunk's balance tolerance of 3 ps at both.

.. table:: Sink mean of the latency tables, full coder against the drop

   ====== ============ ============ ============ ======== ============ ============ ========
   corner entry slew   rise, full   rise, drop   shift    fall, full   fall, drop   shift
   ====== ============ ============ ============ ======== ============ ============ ========
   slow   5.5 / 5.2    194.56 ps    218.56 ps    +24.00   210.15 ps    237.82 ps    +27.67
   slow   19.1 / 18.9  198.49 ps    222.53 ps    +24.04   214.23 ps    241.92 ps    +27.69
   slow   32.7 / 32.6  201.66 ps    225.73 ps    +24.07   218.12 ps    245.86 ps    +27.74
   slow   46.4 / 46.3  204.28 ps    228.34 ps    +24.06   221.44 ps    249.18 ps    +27.74
   slow   60 / 60      206.33 ps    230.39 ps    +24.06   224.15 ps    251.91 ps    +27.76
   fast   3.0 / 2.9    112.84 ps    126.21 ps    +13.37   115.42 ps    128.85 ps    +13.43
   fast   17.2 / 17.1  115.79 ps    129.16 ps    +13.37   119.15 ps    132.57 ps    +13.42
   fast   31.5 / 31.4  117.58 ps    130.95 ps    +13.37   121.96 ps    135.37 ps    +13.41
   fast   45.7 / 45.7  118.96 ps    132.32 ps    +13.36   124.32 ps    137.73 ps    +13.41
   fast   60 / 60      120.02 ps    133.35 ps    +13.33   126.32 ps    139.71 ps    +13.39
   ====== ============ ============ ============ ======== ============ ============ ========

The window widens as it moves. With the rising edge at the second slew the slow corner's sinks lie between
174.6 and 202.8 ps in the full coder and between 191.9 and 252.7 ps in the drop, and the fast corner's between
101.6 and 119.5 ps and between 111.2 and 146.4 ps. The drop's 22 latest registers (the configuration port's address
and upper data bits and the input registers of input 0) lie behind buffers that the repair of long clock nets added
after the tree, which placed 13 such buffers in the drop and 3 in the full coder.

The abstracts (``views/entcoder.lef``) of the two builds are identical byte for byte, outline and pins included.
Both builds meet timing at both corners, but the drop has about half the full coder's setup slack at the slow
corner. In both builds the worst setup path runs from ``link_rst_n`` into the write logic of a FIFO.

.. table:: Figures of the two builds, timed on their extracted parasitics

   ========================================= ===================== =====================
   figure                                    full                  drop
   ========================================= ===================== =====================
   cells after synthesis                     11,777                11,977
   hold buffers, delay buffers               372, 3                500, 11
   slow setup WNS / TNS                      +113.0 / 0 ps         +54.2 / 0 ps
   slow hold WNS                             +34.3 ps              +33.0 ps
   fast setup WNS                            +295.7 ps             +281.3 ps
   fast hold WNS                             +11.5 ps              +12.4 ps
   insertion delay, slow (min / mean / max)  174.8 / 198.7 / 203.0 192.2 / 222.8 / 253.0
   insertion delay, fast (min / mean / max)  102.0 / 116.3 / 120.0 111.7 / 129.6 / 146.8
   worst clock pin slew, slow                51.6 ps               36.6 ps
   routing violations                        0                     0
   ========================================= ===================== =====================

The drop's ORFS flow took 25.7 minutes on three threads, while the full masters were built beside it.

The partition flow does not check data transitions against the kit's 320 ps cell limit, but no pin of either build
is above it. The slowest data transition is 283.8 ps in the full coder and 228.1 ps in the drop at the slow corner,
and 283.7 and 205.0 ps at the fast corner.
