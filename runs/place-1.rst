place-1: first partition placement
==================================

The first full synthesis of ``ppr_channel`` (``MERGE_DEPTH`` 16) gave 19,930
cells and 3,031 um2 of cell area. The floorplan sized the core for 54%
starting utilization (cells, taps and both regfiles over the core), with the
fakeregfile_32x46 between the BIST and compare and the fakeregfile_64x64 near
the north edge. Scan flops were swapped in at the floorplan and the chains
stitched by location after global placement, chain 0 on the core clocks and
chain 1 on ``clk_ch``.

Placement met timing at SS with 5% OCV and 28 ps uncertainty on ideal clocks:

::

    worst slack max 98.8
    tns max 0.0
    Startpoint: rec_ready (input port clocked by clk_core)
    Endpoint: u_record_fifo.read_pointer[6]_reg

    place: 20063 cells (3829 registers, 1849 buffers), 1010 taps and endcaps;
    LVT 90.0%, RVT 10.0%, SLVT 0.0%

The worst path starts at ``rec_ready``, whose 430 ps budget leaves the rest of
the cycle for the record FIFO's pop and pointer update. That is the intended
split of the cycle between the top's lane and the partition.

The layout picture is ``ppr_channel_place.png``. Not run: clock tree, routing,
hold, IR drop and any sign-off check beyond the early run.
