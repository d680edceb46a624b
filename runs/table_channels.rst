Table channels and global routing
=================================

The first layout of the mended RTL (memory-port resets and the report FIFO
bounds) stopped in the route stage. Global routing after the tree ended with
overflow at 63 gcell edges, all horizontal and all inside the west table
stack, along the inner mouths of its channels (x 748 to 806 um, y 885 to
1,116 um):

::

  Overflow of the first routes: 14995 tracks on 11592 gcell edges
  Overflow: 219 tracks on 210 gcell edges, 153 edges short of tracks
  route: global route overflows at 63 places, see build/layout/route_congestion.rpt
  comment: capacity:39 usage:41 congestion:2

The layout of the second whole sign-off run started from 11,374 tracks of
overflow and ended with none. Of the nets named in the report, 162 belong to
the estimator's CORDIC pipeline, 102 to the mixer's table edge registers and
65 to the reference generator. A global route of the placed database alone,
before the tree, showed the same place (33 congested edges, against none for
the older placement), so the cause was in placement. The count of cells in
the box around the mouths went down (762 against 1,073), but the estimator
registers there doubled (79 against 38): global placement had moved a CORDIC
pipeline into the west channels, and its buses took the horizontal tracks
that the table pins' nets need to leave the channel.

The floorplan now puts a soft blockage over each table channel, so global
placement keeps other logic out. The edge registers are fixed before global
placement and the hold cells of the table inputs come after it, so both still
go into the channels.

=========================================== =========== ===========
figure                                      before      after
=========================================== =========== ===========
congested edges, global route of placement  33          0
placed setup slack (flow, slow)             +0.34 ns    +0.33 ns
overflow after the tree, last iteration     219 tracks  0
route stage                                 stopped     passed
router DRC, antenna violations              n/a         0, 0
=========================================== =========== ===========

Both columns are runs of ``make gds`` on the same netlist, with only the
floorplan script changed. The routed layout is the one of the third whole
sign-off run (``signoff_3.rst``).
