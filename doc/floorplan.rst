MILONGA-DBF floorplan note
==========================

MILONGA-DBF is laid out as a top level of about 360 by 120 um, three times as
wide as it is high. The four element tiles stand in a row along its south
edge with T0 at the west, and the weight-and-sum sits in the middle of the
north row, between a top region to the west and one to the east. This note
gives the outline of every level, where each partition and macro is placed,
the channels and keep-outs, the power grid and the order of every pin, for
the chip's integration and for anyone who rebuilds a level.

Every table in this note is generated from the final layouts of the three
levels by ``make floorplan-note``, which runs ``flow/floorplan_note.py`` in
OpenROAD and reads the objects from the databases. Positions are in
micrometres in the level's own frame, with the origin at the lower-left corner
of its die, and a box is given by its lower-left and upper-right corners.

.. include:: floorplan_tables.rst
   :start-after: .. begin source
   :end-before: .. end source

Outlines
--------

.. include:: floorplan_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The partitions' cores were fixed at RTL freeze from the measured areas at
their utilization targets, and the top's outline follows from the partitions
and its channels (design specification, section RTL freeze).

Partitions in the top
---------------------

.. include:: floorplan_tables.rst
   :start-after: .. begin partitions
   :end-before: .. end partitions

T0 and T1 are placed R0, and T2 and T3 are mirrored about the vertical axis
(MY), so that the lane outputs ``y_``, in the east part of a tile's north
edge, face the weight-and-sum in every copy. The channels are the spaces
between the partitions and the die edges. The channel between the rows
carries the phase, configuration and MBIST buses with their register stages,
and the lane outputs cross it from each tile's output register straight to
the weight-and-sum's input register. The edge channels hold the port buffers,
and the two top regions hold the top's own logic.

.. include:: floorplan_tables.rst
   :start-after: .. begin channels
   :end-before: .. end channels

Macros in the tile
------------------

Each tile holds four history banks, two at its west edge and two at its east
edge. The west pair is mirrored, so that the signal pins of all four face the
middle of the tile, where a strip of about 8 um in front of each bank holds
its collar muxes and capture registers.

.. include:: floorplan_tables.rst
   :start-after: .. begin macros
   :end-before: .. end macros

Keep-outs
---------

The first table counts the keep-out objects that the final databases store.
Around every partition in the top and every bank in the tile the placement
rows stop short of the block, and the second table gives the gap from each
edge of the block to the nearest row beside it. No standard cell can therefore
be placed within about 1 um of a block. "No row" marks a block edge that lies
on the core's edge.

.. include:: floorplan_tables.rst
   :start-after: .. begin stored keep-outs
   :end-before: .. end stored keep-outs

.. include:: floorplan_tables.rst
   :start-after: .. begin row clearance
   :end-before: .. end row clearance

Routing over a block is closed by the obstructions of its abstract. Each
partition's abstract covers M1 to M6 over its outline (the tile's leaves a
margin at its west and east edges), so the top routes over the partitions on
M7 alone, and every east-west route of the top runs in a channel. The bank
closes M1 to M3 and most of M4, where its own pins and supply stripes lie.

.. include:: floorplan_tables.rst
   :start-after: .. begin obstructions
   :end-before: .. end obstructions

Power grid
----------

Every level has rails on M1 and M2 along the rows and straps on M5 and M6.
The tile adds a denser set of M5 straps over each bank, which reach the bank's
M4 supply stripes. The top carries the partitions' M6 supply pins up to M7
straps over the whole die and to a mesh of M8 and M9. In the table, the pitch
is the most common distance between two lines of one net, the spacing is the
gap between a VDD line and the nearest VSS line, and the first position is the
centre of the lowest or westmost line of either net (for a bank's straps,
from the bank's own west edge). Lines that fall off the pitch are listed by
their centres. The small M3 shapes that the grid adds in its via stacks are not
listed.

.. include:: floorplan_tables.rst
   :start-after: .. begin power grid
   :end-before: .. end power grid

.. include:: floorplan_tables.rst
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

The partitions' supply pins are their M6 straps. The top's supply pins are its
M9 straps, where the bump sites of the design specification (section Power
grid and IR drop) land, together with the ends of its rails and of its M6 and
M8 straps at the east and west die edges.

Pin order
---------

Every signal pin of a level sits on one edge of its die. The tables give the
pins of each edge in order, west to east on the north and south edges and
south to north on the east and west edges, with the position of the pin's
centre along the edge. A bus that runs in order is one row, written
``name[a:b]`` with bit a at the first position and bit b at the last, and its
pitch is the mean step. Every pin lies on a routing track of its layer, so a
single step can differ from the mean by up to one track (0.048 um on M4 and
M5). The last column names the buses whose pins lie between the pins of the
row, as with the scan inputs and outputs of the top, which alternate.

Top level
~~~~~~~~~

.. include:: floorplan_tables.rst
   :start-after: .. begin pins dbf_top
   :end-before: .. end pins dbf_top

Element tile
~~~~~~~~~~~~

The tile has one abstract. Its pins are given in the tile's own frame (R0, as
in T0 and T1), and the columns First (MY) and Last (MY) give the same pins in
a mirrored copy (T2 and T3), measured from that copy's west edge. A mirrored
copy puts a pin at x at W - x, where W is the tile's width, so both edges keep
their pins and the order along each edge is reversed. Read from the bottom up,
each table gives the west-to-east order of T2 and T3.

.. include:: floorplan_tables.rst
   :start-after: .. begin pins dbf_tile
   :end-before: .. end pins dbf_tile

The generator checks every tile pin of the four placed copies against this
rule and fails if one lies elsewhere.

.. include:: floorplan_tables.rst
   :start-after: .. begin tile copies
   :end-before: .. end tile copies

Weight-and-sum
~~~~~~~~~~~~~~

The weight-and-sum's lane inputs ``tile{k}_y_`` lie on its south edge above
the ``y_`` pins of tile k, so the lanes of T2 and T3 arrive in the mirrored
order.

.. include:: floorplan_tables.rst
   :start-after: .. begin pins dbf_wsum
   :end-before: .. end pins dbf_wsum

Facing pins
~~~~~~~~~~~

Each tile's lane outputs face the matching inputs of the weight-and-sum across
the channel between the rows, and each element port of the top lies directly
below the ``elem_`` pins of its tile. The table gives the horizontal offset of
every such pair in the top's frame.

.. include:: floorplan_tables.rst
   :start-after: .. begin alignment
   :end-before: .. end alignment
