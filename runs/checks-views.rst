Top views against each other
============================

Target ``make check-views`` (build/checks/views/). It holds the top macro's
hand-off views to each other in three scripts, and the pin and supply tables
of the integration notes to the LEF in a fourth.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - holds
   * - ``check-views-gds``
     - checks/view_gds.py
     - every LEF pin shape to a pin shape of the same layer, place and name
       in the GDS, on drawn metal and with a label of its name on it; every
       GDS pin shape and label to a LEF pin; the LEF outline to the GDS cell
       extent and its die and boundary shapes
   * - ``check-views-lef``
     - checks/view_ports.py
     - the LEF's signal pins, bus bits and directions to the netlist's ports,
       one power and one ground pin that the netlist lacks, and the outline
       to the frozen die of 1,423.818 x 109.620 um
   * - ``check-views-liberty``
     - checks/view_ports.py
     - the pins, buses, bus ranges and directions of the Liberty models at
       SS, TT and FF to the netlist's ports, and one primary power and one
       primary ground pin
   * - ``check-pin-table``
     - checks/view_pin_table.py
     - the pin and supply tables of the integration notes, written again
       from the LEF and found verbatim in the Integration notes

The GDS layers are read from the kit's KLayout technology file (M6 and M7 pin
shapes on datatype 251, labels on datatype 2, die on 235/0). The LEF reader
stops on any statement that it does not know, and the Liberty reader on any
token out of place, so a view that they cannot read fails.

Run
---

The views of the routed top that run record top-signoff (third run) checks,
from their copies in build/handoff/ (the GDS has the sha256 3b90808e... that
the sign-off report lists), with the netlist route.v. The flow's own files
were not named, because their stages had been rerun since and make would have
rebuilt the layout::

   make check-views VIEWS_OUT=build/viewsdoc VIEWS_LEF=build/handoff/sanderling_attn.lef \
       VIEWS_GDS=build/handoff/sanderling_attn.gds VIEWS_NETLIST=build/handoff/sanderling_attn.v \
       VIEWS_LIBS="build/handoff/sanderling_attn_ss.lib build/handoff/sanderling_attn_tt.lib build/handoff/sanderling_attn_ff.lib"

All four pass, in 8 s::

   outline: LEF 1423.818 x 109.620 um, GDS cell extent (0,0;1423.818,109.62)
   outline: 1 die or boundary shapes in the GDS
   pins: 414 in the LEF (412 signal), 544 shapes; 544 pin shapes and 414 label names in the GDS on M6, M7, M9
   pins whose shape has no drawn metal, allowed as unwired: 16
   view check lef-gds: pass
   LEF sanderling_attn: 412 signal pins, supply pins VDD (POWER), VSS (GROUND)
   LEF outline 1423.818 x 109.620 um, frozen die 1423.818 x 109.620 um
   view check ports: pass
   Liberty sanderling_attn_ss.lib: 412 signal pins, supply pins VDD (primary_power), VSS (primary_ground)
   Liberty sanderling_attn_tt.lib: 412 signal pins, supply pins VDD (primary_power), VSS (primary_ground)
   Liberty sanderling_attn_ff.lib: 412 signal pins, supply pins VDD (primary_power), VSS (primary_ground)
   view check ports: pass
   Signal pins of build/handoff/sanderling_attn.lef in doc/integration.rst: the same
   Supply pins of build/handoff/sanderling_attn.lef in doc/integration.rst: the same

The first run of the GDS check failed on 16 pins, `kv_side[63:48]`, whose pin
shapes stand on no drawn M7. No beat kind reads those sideband bits, so the
router drew no wire to them, and the sign-off configuration already lists them
as unread inputs. They are now passed to the check as unwired
(``VIEWS_UNWIRED``), and any other pin without metal stays a miss.

Bad inputs
----------

Each script was run on copies of the views with one fault each, outside the
repository.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - result
   * - lef-gds
     - LEF pin `kv_key[5]` moved from M7 to M6
     - FAIL: no GDS pin shape for the LEF shape, no label on its own shape,
       and a GDS pin shape not in the LEF
   * - lef-gds
     - LEF SIZE 1,423.882 um wide
     - FAIL: cell extent and DIEAREA shape are not the LEF outline
   * - lef-gds
     - GDS without the `res_valid` label, `rst_n` label moved to the M7 label
       layer, `seq_busy` pin shape one M6 track north, an extra pin shape and
       label `test_pin`
     - FAIL, 7 misses, one or two for each fault
   * - lef-gds
     - no unwired list
     - FAIL on the 16 `kv_side` pins
   * - lef-gds
     - an ANTENNADIFFAREA line in the LEF
     - error: unread line
   * - ports, LEF
     - LEF SIZE 1,423.882 um wide; and ``--die 1423.8 109.62``
     - FAIL: outline is not the frozen die
   * - ports, LEF
     - `res_valid` made an input; `kv_value[127]` removed
     - FAIL: direction differs; port missing
   * - ports, Liberty
     - `seq_done` made an input at FF
     - FAIL: direction differs
   * - ports, Liberty
     - `res_data` type 126 to 0 at SS
     - FAIL: bus range, bit outside its type, port missing
   * - ports, Liberty
     - `rst_n` renamed `rst` at TT
     - FAIL: port missing, pin not a port
   * - ports, Liberty
     - TT model cut at 600,000 bytes; a netlist or model that does not exist
     - error, exit 1
   * - pin table
     - the integration notes before these tables were written
     - FAIL: both tables missing
   * - pin table
     - `res_valid` made an input in the LEF; `kv_key[5]` on M6
     - FAIL: table differs; error, the bits of `kv_key` differ in layer

Not checked
-----------

The Liberty arcs are not held to flat timing of the routed top, and the tile's
port budgets are not held to the arrival and required times that the top gives
its pins. The checks read pins and outlines only, so obstructions, antenna
data and the Liberty's timing and power tables are not compared with anything.
The top's views were not rebuilt for this run, and the checks will read the
new layout's views when make rebuilds them.
