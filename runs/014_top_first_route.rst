Top, first global and detailed route
====================================

The top had never been routed. Each attempt below was judged at global
routing, and detailed routing was started only once global routing left no
overflow.

The strip under the slices
--------------------------

The first global route stopped on congestion along the south edge, worst
at (599.6, 2.3) um with 274% of what detailed routing can fill::

  [ERROR GRT-0116] Global routing finished with congestion.

The 1,353 congested gcell edges lay in the 1 um under the slices and at the
channels, on the nets of the PHY ports. Each south port gets a buffer, and
the slices stand 2.16 um above the core's edge with a row keep-out of
2.16 um, so no row was left under a slice. The 113 buffers of each slice
went to the channels, and every PHY bit ran from its slice pin to the
channel and back to its port under the pin, twice along a strip that holds
about 55 horizontal tracks.

Two tries that did not reach the cause were dropped. A keep-out of 0.54 um
with the platform's tap script still left no row under the slices, because
the tool drops the row pieces of such a strip. Global routing passed once
on a placement that happened to suit it, and failed at 297% after an
unrelated change to the power grid. Ports packed at the slice ends, next to
the channels, left 1,351 congested edges, since the wire from each pin to
the channel stays.

The fix keeps the rows under the slices. ``flow/scripts/tapcell_top.tcl``
cuts the rows with no vertical keep-out and then drops every row closer than
``MACRO_ROWS_HALO_Y`` to a macro's upper or lower edge. With one row
(0.27 um) the buffers' via stacks stood so close under the slice pins that
detailed routing left 16 end-of-line violations on M4 at four pin pairs;
with two rows (0.54 um) it left none. The SRAMs' power grid halo follows
the same keep-out, and the floorplan check holds cells 0.44 um clear of
every macro.

Repair against crosstalk
------------------------

Once global routing fit, the repair that follows it added 6,890 buffers on
nets into and over the slices, to sharpen their edges against switching
neighbours, and the incremental route overflowed again. No limit asks for those cures. The
router's settings hook in ``tools/`` turns them off, and the same repair now
adds three buffers.

Power grid at a slice corner
----------------------------

A core M6 strap piece that ended 0.039 um under the corner of ``u_slice5``
broke the M6 spacing to it, the one violation left by one detailed route.
The slices' power grid now has a halo of 0.2 um, which stops the core's
straps short of them.

Extracted timing
----------------

The first routed figures of the stage report and the clock report were too
good by a third. The layout tool's extraction reaches timing only through a
SPEF file or an option of its own, so both reports timed the routed top
without wires. They now write the extraction to a SPEF file and read it
back.

Results
-------

====================================  ====================  ====================
Figure                                first attempts        final build
====================================  ====================  ====================
congested gcell edges                 1,353                 0
tightest area                         274% of capacity      99% of capacity
repair buffers at global routing      6,890                 3
router violations                     not routed            0
global route wire length              431,005 um            398,303 um
====================================  ====================  ====================

The buffer count of the first attempts comes from the second global route,
since the first stopped before its repair.

Not checked: antenna rules beyond the router's own report (no violations),
and the kit's DRC deck on the GDS.
