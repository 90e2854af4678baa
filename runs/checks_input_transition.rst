Transition at the partition input pins
======================================

The specification (Timing budgets) now limits the transition at every
partition input pin, clock pins aside, to 40 ps at SS in flat timing with
sign-off's parasitics, in func, mbist and shift. No pin may exceed the kit's
maximum transition at either corner. ``make flat-timing`` checks both.

What the check does
-------------------

Each flat timing session (``flow/check_flat_timing.tcl``) prints one line for
every input pin of the five partition copies, 624 pins in all. In flat timing
the hierarchical pin has no timing vertex, so the line gives the worst late
slew, rise or fall, at the partition's first cell behind the pin. A pin whose
load has no arrival in the mode (``scan_en`` outside shift, and the tiles'
``bist_active`` in func) prints ``none``. The kit's limit comes from the slew
check on the loaded Liberty, since the top's constraints set no slew limit.
The script counts the pins from the partitions' netlists and fails when a
session leaves one out, lists one twice, or finds a pin over a limit, and
when a pin has no edge in any mode.

The wire length of each top net into a partition comes from the top's routed
database (``flow/check_flat_nets.tcl``, once per check, in about a second). The
wire's own ``length`` counts the entries of the encoded wire (70 for the net
of ``u_tile0/cfg_wr``), so the script decodes the wire and sums its segments.
For that net the sum is 179.404 um, the same as adding up the net's five
routed segments in ``6_final.def`` by hand. On 16 nets it agrees with
``report_wire_length -detailed_route`` to within 0.02 um. The net and driver
of each pin in the database must match those of the sign-off netlist, which
they do for all 624. Both tools' output is read strictly, and deliberate
damage in scratch copies (a missing line, a pin listed twice, an unknown pin,
a renamed net, a stray line in the net list and the wrong database) failed
each time.

The run
-------

The run of 26 December 2026 checked release 1.2's top, the functional ECO's
database of run E1 (``build/flow/dbf_top_eco/6_final.odb``) from the clean
build at commit 1cb9a50, with the partitions of runs T11 and W13. Every level
was read with the netlist and extracted parasitics of the sign-off run that
judged its database, the top's from ``build/signoff/dbf_top_eco``::

  make flat-timing CHECKS_ODB_dbf_top=build/flow/dbf_top_eco/6_final.odb \
    CHECKS_SIGNOFF_dbf_top=build/signoff/dbf_top_eco \
    CHECKS_BUILD=build/checks/eco2_transition_before CHECKS_JOBS=2

The boundary and overall slacks and every boundary group are those of
release 1.2, and they pass. The transition fails::

  mode   corner  pins with edge  worst ps  over 40 ps over kit max
  func   SS       624       615     721.6          73           13
  func   FF       624       615     681.2           -           11
  mbist  SS       624       619     721.6          75           13
  mbist  FF       624       619     681.2           -           11
  shift  SS       624       624     721.6          80           13
  shift  FF       624       624     681.2           -           11
  flat_timing: 80 distinct partition input pins over 40 ps at SS, 13 of them over the kit's maximum
  FLAT TIMING FAIL (287 s)

Each session took 88 to 102 s, two at a time. A pin's slew is the same in
every mode where it has an edge. The modes differ only in which pins are
live, so shift adds the five ``scan_en`` pins and mbist two ``bist_active``
pins. The table with every pin in every session is ``transitions.csv`` in the
run's ``timing`` folder. The worst pins at SS are these:

=====================  =======  ========  ===============================  ===================
Pin                    SS (ps)  Wire um   Net                              Driver
=====================  =======  ========  ===============================  ===================
u_tile3/scan_in[1]     721.6    278.5     net202                           wire203 (BUFx6f)
u_tile2/scan_in[2]     715.2    272.2     net212                           wire213 (BUFx6f)
u_tile3/scan_in[2]     557.2    266.2     net200                           wire201 (BUFx6f)
u_tile2/scan_in[3]     541.9    270.3     net210                           wire211 (BUFx6f)
u_tile2/scan_in[5]     536.6    260.6     net206                           wire207 (BUFx6f)
u_tile2/scan_in[4]     479.6    262.3     net208                           wire209 (BUFx6f)
u_tile3/scan_in[5]     457.9    272.3     net194                           wire195 (BUFx6f)
u_tile2/scan_in[1]     444.9    298.9     net214                           wire215 (BUFx6f)
u_tile3/scan_in[0]     405.1    267.5     net204                           wire205 (BUFx6f)
u_tile2/scan_in[0]     400.9    301.8     net216                           wire217 (BUFx6f)
u_tile3/scan_in[3]     361.6    261.9     net198                           wire199 (BUFx6f)
u_tile0/cfg_wr         336.3    179.4     g_channel[0].u_cfg_control.q[1]  _5639_ (INVx2)
u_tile3/scan_in[4]     321.0    279.8     net196                           wire197 (BUFx6f)
u_tile3/scan_en        244.4    76.9      net971                           load_slew972 (BUFx8)
u_tile1/rst_n          231.9    221.3     net566                           place567 (BUFx5)
=====================  =======  ========  ===============================  ===================

The first 13 are over the kit's 320 ps at SS. At FF the eleven scan inputs
above ``cfg_wr`` stay over it, from 329.1 to 681.2 ps. The top's sign-off did
not report them, because it times the partitions on their views, whose
input pins carry no transition limit. Its own worst slew at SS is 281.4 ps
at ``place608/A``.

Cause
-----

The 80 pins fall into a few groups, and the wire lengths show the cause. All
24 scan inputs of the tiles run from the west edge. Those of tiles 2 and 3
come from one BUFx6f each over 261 to 302 um of top wire (321 to 722 ps), and
those of tiles 0 and 1 from the BUFx4 input buffers over 62 to 144 um (58 to
219 ps). The weight-and-sum's scan inputs, on 65 to 67 um from the same kind
of buffer, stay at 31 to 35 ps. One BUFx5 drives the reset of tile 0, tile 1
and the weight-and-sum on a single 221 um net (97 to 232 ps), and the reset of
tile 2 has 109 um (96 ps). The five ``scan_en`` pins reach 64 to 244 ps on 35
to 82 um from BUFx8 and BUFx12 buffers. Another 45 pins are driven by the
INVx1 or INVx2 at the output of the top's channel registers (``cfg_``,
``phase_`` and ``bist_`` inputs). Besides ``cfg_wr`` of tile 0, which has
179 um from its INVx2, they reach 41 to 200 ps on 8 to 77 um of wire. The 227
pins on such inverters that stay within 40 ps all have 12.3 um of wire or
less. The last two are
element inputs of tile 0 (``elem_tid[2]`` and ``elem_tvalid``) on 95 and
55 um from their input buffers. The 168 pins that a partition output drives
(the ``y_`` paths into the weight-and-sum) reach at most 17.7 ps on 10.5 um.

So the long top nets into the tiles, driven from far away, make the worst
pins, and a weak inverter behind a register is enough for a few tens of
micrometres. The fix is a timing ECO on this database, which follows.
