Scan shift through every chain
==============================

``make scan-shift`` writes a netlist of each level from its database
(``flow/check_flat_export.tcl``), links the three in Icarus under the bench
``tests/scan/dbf_scan_tb.sv`` and shifts two pseudo-random patterns through all
34 chains at once with ``scan_en`` high. The cells are modelled from the kit's
Liberty at SS (the ``function`` of each output, the ``ff`` group of the scan
flop and the clock-gating group of the ICG), which runs about three times
faster than the kit's Verilog models with their timing-check gates: a first
run on those models took 988 s for 2,495 edges. The history macros are the
project's own model.

The script first traces every chain in the netlists, from ``scan_in[c]``
through buffers, inverters and the partition pins to ``scan_out[c]``. It fails
on a chain that stops or branches, ends at another port, passes a flop outside
its level (tile k for chains 6k to 6k + 5, the weight-and-sum for 24 to 29, the
top for 30 to 33), is longer than 800 flops, or on a scan flop in no chain. The
first pattern then teaches each chain's length and inversion from what leaves
its ``scan_out``, these must equal the traced ones, and the second pattern must
come out exactly as they predict. Each pattern is 64 bits longer than the
longest chain.

Placed levels
-------------

Run on the placed databases (``CHECKS_STAGE=4_place``), 1,465 shift edges in
326 s::

  scan_shift: traced 34 chains of 232 to 445 flops, 10855 scan flops, at most 800 a chain
  scan_shift: 59 cell types from the Liberty, 58287 instances in 3 modules
  scan_shift: chain  0 u_tile0   302 flops, inversion 0, pattern B matches
  scan_shift: chain 24 u_wsum    445 flops, inversion 1, pattern B matches
  scan_shift: chain 33 dbf_top   232 flops, inversion 0, pattern B matches
  SCAN SHIFT PASS (369 s)

==========  =========  ==============  =========  =======
Chains      Level      Flops a chain   Inversion  Result
==========  =========  ==============  =========  =======
0 to 23     each tile  302             none       matches
24 to 29    wsum       445             inverted   matches
30 to 32    top        235             inverted   matches
33          top        232             none       matches
==========  =========  ==============  =========  =======

The run also notes 2,678 cycles in which a read and a write of one macro word
met. The shifted data drive the macro enables at random, and the read data
reach only the capture flops' functional inputs, so the shift is not touched.

The same check passed on the databases after clock tree synthesis (tile and
weight-and-sum ``5_cts``, top ``4_cts``, 77 cell types and 61,602 instances
with the clock buffers) in 333 s, and on the routed tile and top
(``6_final``) with the weight-and-sum's tree (83 cell types, 62,951
instances) in 305 s. On the final databases of all three levels it passed as
well, in 289 s::

  scan_shift: traced 34 chains of 232 to 445 flops, 10855 scan flops, at most 800 a chain
  scan_shift: 93 cell types from the Liberty, 62618 instances in 3 modules
  scan_shift: simulation of 1465 shift edges took 252 s
  SCAN SHIFT PASS (289 s)

On the clean ``make signoff`` at commit af16485 (tile T11, weight-and-sum
W13, top P9) every chain shifts again, with 303 flops in each tile chain, 445
in each weight-and-sum chain and 239 in each top chain::

  scan_shift: traced 34 chains of 239 to 445 flops, 10898 scan flops, at most 800 a chain
  scan_shift: 101 cell types from the Liberty, 63810 instances in 3 modules
  scan_shift: simulation of 1465 shift edges took 214 s
  SCAN SHIFT PASS (247 s)

Broken chain
------------

To see the check fail, ``--break-chain 27`` ties the scan input of the middle
flop of chain 27 low in a scratch copy of the weight-and-sum netlist. Both the
trace and the simulation catch it::

  scan_shift: deliberate damage, scan input of u_wsum/u_weights.g_bank[0].g_element[23].element[10]$_SDFF_PN0_ (flop 222 of chain 27) tied low
  scan_shift: chain 27 stops after 222 flops
  scan_shift: 223 scan flops in no chain, first ['u_wsum/g_lane[0].u_lane.held_i[14]$_DFF_P_', ...]
  scan_shift: chain 27: pattern A does not come out of scan_out[27] within 509 edges; from edge 509 on it shows 0 zeros, 956 ones and 0 unknown values
  SCAN SHIFT FAIL (329 s)

The 223 flops behind the tied input shift a constant, which leaves the chain
inverted as ones.

Release 1.2: the top with its ECO
---------------------------------

The functional ECO of release 1.2 adds one scan flop to the routed top,
``u_mbist_ctrl.start_previous$_DFF_P_``, which is stitched into chain 31 right
after ``u_mbist_ctrl.start_request$_DFF_P_``. The partitions are unchanged.
``make scan-shift-eco`` runs the same check on the ECO's database
(``build/flow/dbf_top_eco/6_final.odb``) with two more options.
``--reference-top`` traces release 1.1's top (``build/flow/dbf_top/6_final.odb``)
as well, and every chain must hold exactly the flops of the reference in the
same order, apart from the flops named by ``--added``. Each added flop must stand
right after the flop that the option gives. ``make scan-shift
CHECKS_ODB_dbf_top=build/flow/dbf_top_eco/6_final.odb
CHECKS_BUILD=build/checks/eco_final`` runs the plain check on the ECO's
database, without the comparison.

On the ECO's database from the stage of commit 64c563b and the partitions of
release 1.1 the check passed in 286 s::

  scan_shift: chain 31: u_mbist_ctrl.start_previous$_DFF_P_ is flop 2, after u_mbist_ctrl.start_request$_DFF_P_
  scan_shift: chain 31: 240 flops, 239 in the reference
  scan_shift: every other chain holds the same flops as in the reference
  scan_shift: traced 34 chains of 239 to 445 flops, 10899 scan flops, at most 800 a chain
  scan_shift: 102 cell types from the Liberty, 63851 instances in 3 modules
  scan_shift: chain 30 dbf_top   239 flops, inversion 1, pattern B matches
  scan_shift: chain 31 dbf_top   240 flops, inversion 0, pattern B matches
  scan_shift: chain 32 dbf_top   239 flops, inversion 1, pattern B matches
  scan_shift: chain 33 dbf_top   239 flops, inversion 1, pattern B matches
  SCAN SHIFT PASS (286 s)

=========  ==========================  ===========================
Chain      Release 1.1 (P12)           Release 1.2 (ECO)
=========  ==========================  ===========================
0 to 23    303 flops each              303, the same flops
24 to 29   445 flops each              445, the same flops
30, 32,    239 flops each              239, the same flops
33
31         239 flops                   240, inverted no longer
all        10,898 scan flops           10,899
=========  ==========================  ===========================

The simulation learned a length of 240 on chain 31 from the first pattern and
matched the second, so the new flop shifts as traced. Its one more inverting
stage turns chain 31 from inverted to not inverted.

The comparison fails where the added flop is missing. With release 1.1's top
as the database and the ECO's as the reference, the same options give::

  scan_shift: chain 31 dbf_top   239 flops, inversion 1, pattern B matches
  scan_shift: chain 31: the added flop u_mbist_ctrl.start_previous$_DFF_P_ is not in it
  scan_shift: chain 31: 239 flops besides the added ones against 240 in the reference, first difference at flop 2
  SCAN SHIFT FAIL (303 s)

That run also shows chain 31 of release 1.1 with 239 flops and inverted, as
the table gives. A flop that stands in the chain but after another flop than
the one named fails with ``follows ..., expected ...``, which was seen when the
comparison was first tried on the traced netlists alone, without the
simulation.
