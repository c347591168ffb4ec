r14: zero overflow at the top's global route, port buffers at their pins
=========================================================================

The top's global-route gate passed up to three gcell edges one track over
capacity, on the grounds that detailed routing cleared them. The gate now
stops on any entry of the congestion report, as the matcher's always did.
Run on the r11 layout's clock-tree database, it stops::

    global route: 1 congested gcell edges in .../5_1_congestion.rpt, detailed routing not started
      comment: capacity:19 usage:18 congestion:1
      bbox = (502.1700, 43.3200) - (502.7400, 43.8900) on Layer -

The figures are from a trial build of commit 2e6b429 (the matcher and the
top rebuilt from the netlists), against the r11 layout.

Cause of the edge
-----------------

The edge lies on M6 in the top rows of the south strip, right beside the
M6 landing of a VSS via stack from M5 to M8 (x 502.74 to 502.80 um, y
43.06 to 43.58 um). Eighteen nets cross it: the data buses of the
dispatcher's partitions 3 and 7, whose registers sit at the west end of
column 3's bus region, and the buffers that drive them from 50 to 150 um
further west. The strip's grid has a stack at every crossing of an M5
strap (5.4 um apart) with an M8 strap of its net (about 3.1 um apart), and
each stack of seven cut rows covers 0.52 um of horizontal M6 tracks. Along
every M8 strap those tracks can't carry a long horizontal wire.

Fix
---

The stacks in the strips and channels now have three rows of cuts. Those
onto the matchers keep seven, which the matchers' IR drop needs. M6 gained
about 20,000 routing resources and the overflow went away.

=================================  ============  ==============
figure                             r11 layout    trial, r14
=================================  ============  ==============
congestion report entries          1             0
M6 resource (global route)         7,535,227     7,554,954
M6 overflow, Max H / Total         1 / 1         0 / 0
tightest area                      104%          107%
slew or load misses, flow report   1 (2% over)   0
=================================  ============  ==============

The tightest area moved to (204.1, 39.9) um, still in the strip's top rows,
and stays under what the router reports as the fill limit of detailed
routing.

Port buffers
------------

``cpl_data[104]`` ended 2% over its library's slew limit in the flow's
report. Its port buffer, a BUFx2 kept from repair, stood at x = 522.8 um,
where it had been inserted next to the collector's output logic, and
drove 155 um to its pin at x = 677.7 um. The buffers are now moved to
their pins after insertion and legalized there, so that the long wire lies
on the logic's side, where repair buffers it. The trial's final reports at
both levels had no slew or load miss.

GDS
---

The GDS is written without timestamps. Two streams of each level from the
same DEF gave equal files (sha256 a6a670d2... for the matcher and 8b61ca29...
for the top).

Repeaters
---------

``make report-repeaters`` was added, and its table for the trial's placed
top is in the specification's top floorplan section (12,766 repeaters, of
which 7,923 in the south strip).

What went unchecked
-------------------

* The trial's top read +9.5 ps of setup in the flow's final report, against
  +51.7 ps on the r11 layout. The worst path ends at the collector's
  ``read_pointer_q``, from ``cpl_ready``, with two hold delay cells on it.
  Every stage's inputs had changed, so the placement differs throughout.
  No sign-off ran on the trial.
* The IR drop with three-row stacks in the strips was not measured here.
  The whole sign-off run that follows measures it.
* Neither planned change for fewer repeaters (buses held to M6 and M7,
  repeater sites in the channels) was tried, for the reasons given in the
  specification.
