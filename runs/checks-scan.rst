Scan shift through every chain
==============================

Targets ``make scan-tile`` (build/checks/scan_tile.log) and ``make
scan-shift-top`` (build/checks/scan_top.log), and the same with
``CHECKS_TILE_STAGE=final`` for the routed tile. The simulator runs the netlist
in four states with the kit's cell models, in run-time copies for each
threshold voltage. Every functional input is unknown and `scan_en` is high.
A random stream is shifted into each chain for twice its length, and the
scan output must repeat it.

The expected response follows from the chain lengths and the inversion
count. Each scan flop drives only QN, so a chain of n flops returns its input
n cycles later, inverted when n is odd, and buffers on the way invert
nothing. The tile's lengths come from its stitching rule applied to the scan
flops counted in the netlist (7,934, cut into four runs in place order). The
top's lengths are measured from the delay at which the stream reappears, and
each must be at most twice the mean. At both levels the lengths must add up
to every scan flop of the netlists, and the whole response after the delay
must match bit for bit, with no unknown bit.

.. list-table::
   :header-rows: 1

   * - netlists
     - chains
     - flops a chain
     - result
   * - tile, placed (build/attn_tile/place.v)
     - 4
     - 1,983, 1,984, 1,983, 1,984
     - pass
   * - tile, routed (build/attn_tile/final/attn_tile.v, 4,278 hold buffers)
     - 4
     - 1,983, 1,984, 1,983, 1,984
     - pass
   * - top placed, with the placed tile
     - 8
     - 16,743 each
     - pass
   * - top placed, with the routed tile
     - 8
     - 16,743 each
     - pass
   * - top routed (build/sanderling_attn/route.odb, written out), routed tile
     - 8
     - 16,743 each
     - pass

Each top chain holds 875 of the top's flops and the four chains of two
tiles (2 x 7,934), 133,944 flops in all. The lockup latches add no cycle.

::

   scan flush: 8 chains, 133944 flops, 67100 shift cycles
   chain 0: 16743 flops, inverted, 50358 bits compared
   ...
   chain 7: 16743 flops, inverted, 50358 bits compared
   SCAN PASS

The check was seen to fail on copies of the netlists outside the repository.
With the scan input of one tile flop tied low, chain 3 carried no copy of its
input and the chains held 5,950 of 7,934 flops. With one tile flop bypassed,
chain 3 had 1,983 flops where 1,984 were expected and came out inverted. With
the input of the lockup latch behind tile 5 tied low in the top netlist,
chain 2 failed and the chains held 117,201 of 133,944 flops.

The flop outputs in the run-time models have a delay of 10 ps. Without it a
zero-delay clock buffer ahead of one flop could let it take its neighbour's
new value in the same edge. The shift is not timed here, and capture is not
simulated. The top's routed database still has router violations, which a
netlist simulation can't see.

Signed-off layouts
------------------

``make scan-shift-top SCAN_TOP_NETLIST=build/sanderling_attn/route.v
CHECKS_TILE_STAGE=final`` on the routed top of commit 3fe993b with the
signed-off tile's netlist in all 16 places: 133,944 scan flops, eight chains
of 16,743 flops, each inverted, 50,358 bits compared on each, SCAN PASS in
13 s.

Flops counted by cell function
------------------------------

The flush took its expected number of chain bits from the instances whose
cell name begins with SDFH. A flop of another kind, a spare for instance,
left off every chain would then have passed unseen, because neither the
expected count nor the measured chains included it. Both targets now count
with checks/sequential_cells.py, which classifies every cell of the netlist
from the kit's SS Liberty files. A cell with an ``ff`` group is a flip-flop
and a chain bit. A cell with a ``latch`` group (the top's lockup latches) and
an integrated clock gate are reported apart and are not chain bits. Fillers
and taps have no Liberty model, so they are taken from the kit's LEF (class
CORE SPACER or WELLTAP) and reported as physical cells. A cell type found in
neither, or an instance line that can't be read, stops the target before the
simulation. The top's count is its own flip-flops plus those of the tile
netlist for each instance of `attn_tile`.

On the release 1.3 layout rebuilt at commit bb6cc83
(build/attn_tile/final/attn_tile.v and build/sanderling_attn/route.v) the
counts are these:

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops
     - latches
     - clock gates
     - other cells
     - fillers and taps
     - flush
   * - `attn_tile`
     - 7,934
     - 0
     - 46
     - 20,640
     - 0
     - pass, chains of 1,983, 1,984, 1,983 and 1,984
   * - `sanderling_attn`, own cells
     - 7,000
     - 16
     - 16
     - 20,420
     - 614,227
     -
   * - `sanderling_attn` with 16 tiles
     - 133,944
     - 16
     - 752
     -
     -
     - pass, chains of 16,728 to 16,804

These are the figures that the SDFH count gave on the same netlists, so the
earlier results above stand. The top's target took about 30 s with the count.

::

   sanderling_attn: 7000 flip-flops, 16 latches, 16 clock gates, 20420 other cells, 614227 physical cells, 16 attn_tile
   sanderling_attn with its modules: 133944 flip-flops, 16 latches, 752 clock gates
   chain flops 133944
   scan flush: 8 chains, 133944 flops, 67100 shift cycles
   chain 0: 16804 flops, not inverted, 50297 bits compared
   ...
   chain 7: 16730 flops, not inverted, 50371 bits compared
   SCAN PASS

The new count was seen to fail on a copy of the routed tile netlist with one
DFFHQNx1_ASAP7_75t_L added, clocked from `clknet_leaf_21_clk`, its D on the
existing net `_14732_` and its QN on a new net of its own, on no chain. The
count found 7,935 flip-flops, and the flush failed:

::

   attn_tile: 7935 flip-flops, 0 latches, 46 clock gates, 20640 other cells, 0 physical cells
   scan flush: 4 chains, 7935 flops, 4096 shift cycles
   ERROR: tb/scan_flush.sv:112: chain 2: 1983 flops, expected 1984
   ERROR: tb/scan_flush.sv:130: the chains hold 7934 flops, the netlist 7935
   SCAN FAIL 2 errors

The SDFH count on the same copy found 7,934 flops and gave SCAN PASS with
the four chains as above. The top with that tile copy in all 16 places
failed with the new count as well (the chains hold 133,944 flops, the netlist
133,960). A cell type missing from the Liberty files and an instance line
without its opening parenthesis each stopped the count with an error.
