Release 1.1 review items
========================

The review of release 1.1 raised five items on the routed layout and its
make rules. Each was measured on a copy of the release build (layout and
synthesis folders), and none changes the 1.1 database or its flow scripts.

Hand-off clock reference
------------------------

The reference register of ``dinard_mps_clocks.txt`` was the one that the
sign-off helper ``at_mean_arrival`` picks, nearest the mean arrival over
every sink of the clock. The spare flops are sinks too, and for the ring
domain at slow the nearest was the holding flop of a spare group, which
stays in reset. The hand-off now takes the register nearest the mean among
those of the domain's own units (``u_ring`` for the ring), and
``make check-handoff`` fails on a reference outside the units. The other
twelve rows keep their register.

======== ====== ========== ===================== ========================== ===============
mode     corner clock      reference before      reference now              arrivals (ns)
======== ====== ========== ===================== ========================== ===============
func     slow   ring_clk   ``spare_ring_2_hold`` ``u_ring.answer_data[28]`` 1.086 / 1.230
                                                                            to 1.085 / 1.227
capture  slow   scan_clk   ``spare_ring_2_hold`` ``u_ring.answer_data[28]`` 2.353 / 2.654
                                                                            to 2.351 / 2.651
======== ====== ========== ===================== ========================== ===============

The new ring row of the table::

    func     slow   ring_clk     129    1.157    1.085    1.227  u_ring.answer_data[28]$_DFFE_PP_/CLK

``make check-handoff`` on the rebuilt views compared 174 figures with 0
failures. The block's own constraints still take the spare flop, because
the constraints stay as released, and its arrivals are within 3 ps of the
new reference.

Data transitions at slow
------------------------

``make report-slews`` reads the routed layout with the slow SPEF and counts
the data nets whose worst pin transition passes 1.263 ns, the last input
transition of the slow delay tables but one. On the release 1.1 layout::

    data nets 80933, above 1.263 ns (interpolated over 1.244 ns) 60
    worst data net _017563_, 2.109 ns

The shift and capture modes give the same 60 nets. Their drivers are 27
``sg13g2_a22oi_1``, 20 scan flops (11 of them ``u_mixer.ref_edge``, 8 ``u_refgen.g_slot``), 5
``sg13g2_buf_1``, 3 ``sg13g2_inv_1`` and 5 others. The worst net is
within the 2.2 ns limit. The specification now states how the next
base-layer release derives its data limit from the tables.

Spare distance
--------------

``make spare-distance`` traces every register's clock back to its domain
root, as the place stage does, and measures to the centres of the spare
cells. On the release 1.1 DEF with no spare taken:

====== ========= ====== =========== ================================================
domain registers groups worst (um)  register
====== ========= ====== =========== ================================================
core   10,381    40     605.3       ``u_mixer.g_lane[6].u_lane.sum_i[11]``
afe    468       6      385.4       ``u_capture.g_even[30].sample[2]``
ring   109       4      160.4       ``u_ring.ring_out_frame``
====== ========= ====== =========== ================================================

To the nearest free two-input gate the core figure is 634.1 um, and to a
free flop the afe figure is 387.4 um. With the flops of three ring groups
and the gates of three others taken (a trial list), the ring's worst
distance grows to 458.2 um for a flop and 491.6 um for a gate.

Stage reruns
------------

Every stamp had ``FORCE`` as a prerequisite. A run rewrites a stamp only
when its content changes, but under ``make -n`` or ``-q`` the stamp's recipe
does not run, so make took every stamp as rewritten and every stage from
synthesis on as out of date::

    Prerequisite 'build/layout/place.stamp' is newer than target 'build/layout/place.def'.
    Must remake target 'build/layout/place.def'.

The stamp recipes now carry the ``+`` prefix, which runs them under ``-n``
and ``-q`` as well, and make reads their dates afterwards. Each stage keeps
a copy of the stamp it was built from, so a setting tried under ``make -n``
and then dropped does not redo the stage. The place rule named
``scan_chains.txt``, which the stage writes only when chains are stitched,
so a layout without chains redid placement on every call (twice in two
calls of ``make check-floorplan SCAN_STITCH_TCL=``). The listing is now named
only with a stitch script.

=============================================== ============ ============
on the release 1.1 build copy                   before       after
=============================================== ============ ============
stages in ``make -n check-floorplan``           4            0
``make -q build/layout/place.def``              exit 1       exit 0
comment added to ``flow/spare_cells.tcl``       place        place, once
=============================================== ============ ============

Under ``make -n`` a stage after one that is listed is still judged by the
database it has now. The GDS and the pictures depend on dates, and a fresh
checkout of ``flow/gds.py`` makes the GDS look out of date. Neither was
changed.

Clock check figures
-------------------

The clock check prints 9607 core and 447 afe sinks behind clock gates, with
the 200 and 30 spare flops behind the spare gates among them, and the
release record now quotes it so. The 9,407 and 417 of the specification and
the power record count functional registers only and stand.
