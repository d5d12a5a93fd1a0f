Partition size and MERGE_DEPTH
==============================

The requirements plan about 22,000 placed cells per partition and let
``MERGE_DEPTH`` move between 8 and 24. The merge buffer's lookup, forwarding
and eviction logic grow with the number of entries, so it is the one knob.

We synthesized the partition at four depths with the flow's own synthesis
script (``flow/synth.tcl`` with the depth given to ``read_slang``):

=========  ==================
Depth      Synthesized cells
=========  ==================
16         19,510
20         21,247
22         22,118
24         22,991
=========  ==================

One entry costs about 435 cells. At depth 16 the first placement (``place-1``)
added about 130 cells to the synthesized count, which pointed to depth 21. The
placement at depth 21 (``place-3``) then gave 22,474 cells, because repair and
buffering added about 800 cells once the tap inputs and the merge buffer's
wider selects were placed. Depth 20 removes about 435 of those, which leaves
about 22,040, so the default is now 20. Its own placed count is in the run
table once it has run.

Nothing was padded or cut to reach the count.
