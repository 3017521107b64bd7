====================
Conch-TLT bank map
====================

The tile memory holds 64 KB in eight banks of 8 KB. A bank is 256 rows of 256 bits, built from four
256x64 macros side by side, and every row is split into four 64-bit quarters, one per macro. Row bit 7
is the tile slot, and each slot of 32 KB takes 128 rows in every bank. The bank of a pixel-sample is
always x[2:0], so eight horizontally adjacent pixels fall in eight banks. The map holds for both
speed grades, 1.1 GHz and 1.25 GHz, which share the RTL.

Blocks and geometries
---------------------

Every slot is cut into 16 blocks of 8x8 pixels of one sample. The block index is p[9:6], taken from
the slot's geometry. A block always sits in the same eight rows of every bank, in both layouts.

===========  =====================================  =========================================
Geometry     Block index                            Blocks
===========  =====================================  =========================================
32x32x1      {y[4:3], x[4:3]}                       4 x 4 blocks of the tile
32x16x2      {sample[0], y[3], x[4:3]}              4 x 2 blocks for each of 2 samples
16x16x4      {sample[1:0], y[3], x[3]}              2 x 2 blocks for each of 4 samples
===========  =====================================  =========================================

Rows, words and quarters
------------------------

==========  ==========  =================================  ===========  =================
Layout      Bank        Row (8 bits)                       Word (0-7)   Quarter (macro)
==========  ==========  =================================  ===========  =================
pixel       x[2:0]      {slot, block, y[2:0]}              attachment   attachment[2:1]
planar      x[2:0]      {slot, block, attachment}          y[2:0]       y[2:1]
==========  ==========  =================================  ===========  =================

In the pixel layout a row is one pixel-sample with its eight attachments, as rendering writes it. In
the planar layout a row is one attachment of a column of eight pixels, and quarter q holds rows
y = 2q and 2q+1 of that column. A layout switch transposes each block's 8x8 words in place inside
each bank.

One block in the planar layout, for one attachment:

::

                  x[2:0] (bank)
                  0   1   2   3   4   5   6   7
   y[2:0]  0, 1   q0  q0  q0  q0  q0  q0  q0  q0     row {slot, block, attachment}
           2, 3   q1  q1  q1  q1  q1  q1  q1  q1     in every bank
           4, 5   q2  q2  q2  q2  q2  q2  q2  q2
           6, 7   q3  q3  q3  q3  q3  q3  q3  q3

Full-rate shapes
----------------

A compute access runs in one pass when every bank sees one row. A store runs one a cycle when it also
writes whole quarters in every bank it touches. A lane that enables only some bytes of its word makes
the store partial, a lane with no byte enabled counts for nothing, and two lanes that both write a word
whole keep it whole. Each further row in the busiest bank costs one more pass. A store that writes part of a quarter, or that needs more
than one pass, costs one more cycle for every pass.

=======  ===========================================  ===========================================
Layout   Conflict-free loads (512 bits a cycle)       Full-rate stores (512 bits a cycle)
=======  ===========================================  ===========================================
planar   any 16 lanes inside one block and one        the aligned 8x2 group (x from 8m, y from 2n)
         attachment, such as 8x2, 4x4 or 2x8          of one attachment, which fills one quarter in
         pixels, in any order                         each bank; also aligned 4x4 and 2x8 groups
pixel    lanes that share a bank all on one pixel,    8 pixels with distinct x[2:0], attachments
         such as 8 adjacent pixels with 2             2q and 2q+1; also 4 pixels with four
         attachments each                             attachments 4k to 4k+3, or 2 pixels with 8
=======  ===========================================  ===========================================

Loads in the planar layout are the intended use. A store of the full-rate shape that leaves some bytes
disabled, a word split between two lanes, or any other store shape needs a read-modify-write and runs
at half rate at best (256 bits a cycle). A render write runs in one SRAM access when its byte enables
cover attachments 2q and 2q+1 wholly or not at all. While render writes wait, compute gets about six
cycles in seven.
