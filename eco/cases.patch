diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -10,7 +10,7 @@
 ``python3 -m unittest discover -s model -v``, which checks that the files
 in this folder match a fresh generation.
 
-Every case merges bursts of two levels. The coarsest is 32 x 8 quads (one
+Every case but ``saturated`` merges bursts of two levels. The coarsest is 32 x 8 quads (one
 strip, one tile row, 7 tiles). The finer level follows at 64 x 16 quads
 (two strips, three tile rows, 42 tiles), and its coarse stream is the
 model's merged output of the coarsest. The cases carry their levels under
@@ -77,6 +77,13 @@
        noise registers of all eight levels, up to ``SHRINK[7][3]`` at
        0x2f8, and serves all four bursts, listed below. The testbench
        plays it in the bursts run, after ``bursts``.
+   * - ``saturated``
+     - 9
+     - 8
+     - Eight bursts of one level (32 x 8 quads), each with its own set,
+       that stay clear of the rails, land one quad on a rail or clamp in
+       the middle, for the saturation flag ``STATUS.SATURATED``, listed
+       below.
 
 Sizes
 -----
@@ -132,6 +139,12 @@
      - 5120
      - 106
      - 8
+   * - ``saturated``
+     - 3584
+     - 0
+     - 2048
+     - 176
+     - 8
 
 Directed case
 -------------
@@ -282,6 +295,76 @@
      - 5008
      - 24, 16, 10, 18
 
+Saturation case
+---------------
+
+Each burst of ``saturated`` is the coarsest level of a scene made as the
+workload's is, with its own seed and level index (the burst's number), and
+the workload's noise fit. A burst's first quad is the level's corner quad,
+which has one tile at full weight, so it leaves equal to the merged band
+``y``. It can reach a rail only by landing on it, which the first bursts
+do with the rail value in every frame. The clamping bursts add a
+highlight just under the rail over strip columns 12 to 19 and take a
+window whose weight sum of 1 saturates the normalization there: the
+directed case's window at columns 13 and 17, and the low clamp window
+(2, 1264, 2832, 3940, 0, 2832, 1264, 156) at columns 12 and 16.
+``clamp_low`` mirrors its scene below zero, so that it reaches 0x8000
+alone.
+
+.. list-table::
+   :header-rows: 1
+
+   * - burst
+     - kind
+     - window
+     - quads on a rail
+     - flag after the burst
+   * - 0
+     - ``first``
+     - raised cosine
+     - the first, 0x7fff in channel 0
+     - 1
+   * - 1
+     - ``clean``
+     - triangle
+     - none
+     - 0
+   * - 2
+     - ``last``
+     - raised cosine
+     - the last, 0x7fff in channel 2
+     - 1
+   * - 3
+     - ``clamp``
+     - directed
+     - 16 from quad 97, 0x7fff
+     - 1
+   * - 4
+     - ``clean``
+     - raised cosine
+     - none
+     - 0
+   * - 5
+     - ``clamp_low``
+     - low clamp
+     - 16 from quad 96, 0x8000
+     - 1
+   * - 6
+     - ``first``
+     - triangle
+     - the first, 0x8000 in channel 3
+     - 1
+   * - 7
+     - ``clamp``
+     - directed
+     - 16 from quad 97, 0x7fff
+     - 1
+
+The testbench's saturated run plays them with reads of ``STATUS`` between
+the bursts, with ``merged_tready`` held low at burst 2's last quad and at
+burst 3's first and first clamped quads, with ``rst_pix_n`` alone after
+the first five blocks of burst 5, and with ``apb_rst_n`` alone at the end.
+
 File formats
 ------------
 
@@ -312,6 +395,10 @@
    * - ``apb.hex``
      - 48 bits
      - burst index ``[3:0]``, ``paddr[11:0]``, ``pwdata[31:0]``
+   * - ``saturated.hex``
+     - 1 bit
+     - ``STATUS.SATURATED`` once the quad on the same line of
+       ``merged.hex`` has left, with the flag clear before the case
 
 Only ``alt0.hex`` to ``alt(N-2).hex`` exist. The alternates carry the same
 ``tuser`` and ``tlast`` as the reference. A burst's register writes are
