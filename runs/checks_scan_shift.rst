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
