Nalanda-CPL specification
=========================

Nalanda-CPL is the lead coplanarity analyzer of the inspection-head vision ASIC.
It receives a height image from the west two pixels per cycle, marks the pixels
that belong to lead tips, joins them into 8-connected components in one pass,
and passes the image on to the east at a fixed latency. At the end of each frame
the components are resolved into at most 512 tips, a seating plane is searched
over them, and every tip's lift above that plane is reported on the east report
stream together with the coplanarity of the part and a pass or fail verdict.

The block is one flat level, ``nalanda_cpl``, in IHP SG13G2. The ports and
registers are tabulated in the interface description (``doc/interface.rst``).
This document gives the behaviour, the numbers that verification needs, the
floorplan and the clocking. The plan's review findings and the tests that cover
them are listed in ``doc/design_review.rst``.

Units of measure
----------------

Heights are 14-bit unsigned values of 0.5 um per LSB. Positions are pixel
indices, ``x`` from 0 at the first pixel of a row and ``y`` from 0 at the first
row of a frame. A pair is two horizontally adjacent pixels presented in one
cycle. Pair ``p`` of a row holds pixel ``2p`` in ``west_height[13:0]`` and pixel
``2p+1`` in ``west_height[27:14]``. Cycles are ``core_clk`` cycles unless stated.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Notes
   * - ``LANES``
     - 4
     - evaluation lanes, 4 or 8, set in ``cpl_pkg``; 4 brings the design
       nearest its planned size (see the README). The eight-lane derivative
       sets 8 in a package file of its own (see "Eight-lane derivative")
   * - maximum row length
     - 1,024 pixels (512 pairs)
     -
   * - minimum row length
     - 16 pixels (8 pairs)
     -
   * - labels per frame
     - 512
     - labels 0 to 511
   * - tips per frame
     - 512
     -
   * - merge queue depth
     - 16 events
     -
   * - search pass limit
     - 16
     -
   * - pass-through latency
     - 6 cycles
     - the requirement is at most 7

Normal operation
----------------

Frames
~~~~~~

A pair is accepted in each cycle in which ``west_valid`` is high. ``west_sof``
and ``west_sol`` are read only with ``west_valid``. ``west_sol`` marks the first
pair of every row, and ``west_sof`` marks the first pair of a frame and must come
with ``west_sol``. Gaps in ``west_valid`` may occur anywhere and change nothing
but timing.

Every row of a frame holds the same number of pairs, ``L0``, which is that of
row 0. The frame's configuration is the configuration that the core holds when
the frame's ``west_sof`` is accepted. Window, band, limits and reference are
latched together at that moment and stay fixed for the whole frame, including
its extraction, search and report. Window, band and the configured state are
latched at every ``west_sof``, also for a frame that is dropped there, so a
frame that starts unconfigured has no tip flags. The limits and the reference
change only at a ``west_sof`` that is accepted.

Tip flags
~~~~~~~~~

A pixel at ``(x, y)`` with height ``h`` is a tip pixel when
``x_min <= x <= x_max``, ``y_min <= y <= y_max`` and
``band_low <= h <= band_high``, all bounds inclusive. The window closes at the
window end, which is the pair ``x_max / 2`` (integer division) of row ``y_max``.
If row ``y_max`` has fewer pairs, the window ends with the ``west_sol`` that
ends that row. The window must end inside the frame, so ``y_max`` must be less
than the number of rows. A ``west_sof`` that ends row ``y_max`` before the pair
``x_max / 2`` ends the window, and the frame that it starts is early (see
Invalid and dropped frames). A row ``y_max`` shorter than ``L0`` is a format
fault and ends no window; the rules above apply to a row ``y_max`` of ``L0``
pairs.

Labeling
~~~~~~~~

Each pair with at least one tip pixel gets one label, since its two pixels are
adjacent. The pair's tip mask ``m`` has bit 0 for pixel ``2p`` and bit 1 for
pixel ``2p+1``. The left pair is the previous accepted pair of the same row, and
the upper pairs ``p-1``, ``p`` and ``p+1`` are those of the previous row. Their
masks are ``L``, ``U[p-1]``, ``U[p]`` and ``U[p+1]``. The pair touches:

* the left pair when ``m[0]`` and ``L[1]`` are set;
* the upper pair ``p-1`` when ``m[0]`` and ``U[p-1][1]`` are set;
* the upper pair ``p`` when ``m`` and ``U[p]`` are both non-zero;
* the upper pair ``p+1`` when ``m[1]`` and ``U[p+1][0]`` are set.

Upper pairs read as background on the first row of a frame, beyond the row
(``p-1 < 0`` or ``p+1 >= L0``), and wherever the stored row parity differs from
that of the previous row. The pair takes the left label if it touches the left
pair, else the label of the first upper pair that it touches in the order
``p-1``, ``p``, ``p+1``, else a new label. New labels are allocated from 0
upward in each frame. Every other distinct label that the pair touches forms a
merge event with the chosen label.

A merge event is pushed to the merge queue unless it equals the last event
offered to the queue (the pair of labels in either order), even if that event
was lost to an overflow. The last event is forgotten at each accepted
``west_sof``. Because pixels that are adjacent in the upper row already share a
label, a pair has at most one label to merge that its left pair has not
already offered, so the labeler offers at most one event a pair. The merge engine links the larger
root under the smaller, so a label's parent is always smaller than the label.
A new label's merge-table word is written as a root when the label is allocated,
so no word left from an earlier frame, a scan load or power-up is read as a link.

Label exhaustion
~~~~~~~~~~~~~~~~

When a pair needs a new label after label 511 has been allocated, the pair gets
no label and is treated as background by the labeler. It leaves with
``east_label`` at 0 and its tip flags unchanged, and the frame's
``label_exhausted`` flag is set.

Component records
~~~~~~~~~~~~~~~~~

Each label has a record of its pixel count (10 bits), x sum (20 bits), y sum (20
bits) and peak height (14 bits). A run is a sequence of accepted pairs of one
row in which each pair touches its left pair. A run's pixels are summed and
written into its label's record when the run ends. Counts saturate at 1,023,
sums wrap modulo 2^20 and peaks are maxima, in runs, records and the fold at
extraction alike. When the folded count of a component reaches 1,023 the component is
oversize, also when no single label's record reaches it. The
``oversize`` flag is then set for the frame, and that tip's ``x`` and ``y``
carry no meaning (they are computed from the wrapped sums and limited to
1,023).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - west input registers
   * - 1
     - pixel and row counters, format checks, previous-row read of word
       ``p + 2``
   * - 2
     - tip flags and the upper window
   * - 3
     - label decision (the one-cycle recurrence), previous-row write, root
       write, merge event, run accumulation
   * - 4
     - launch register towards the east edge
   * - 5
     - crossing register near the die center
   * - 6
     - east output registers

Pass-through
~~~~~~~~~~~~

Every accepted pair leaves on the east port exactly 6 cycles after it was
sampled at the west pins, whatever the gaps in ``west_valid``: a pair sampled
at the rising edge ``n`` is on the east pins after edge ``n + 6``.
``east_valid``, ``east_sof``, ``east_sol`` and ``east_height`` repeat the west
signals. Pairs already past stage 3 when a format fault is found keep their
labels, and the faulting pair and all later pairs of the frame carry label 0. ``east_tip`` gives the two tip flags and ``east_label`` the pair's
label, 0 for a pair without a label. In a frame dropped at its ``west_sof``
(early or unconfigured) ``east_label`` is 0 throughout. In a frame with a
format fault the tip flags stay as computed and ``east_label`` is 0 from the
faulting pair on. A frame dropped later (``drop_open`` on the interrupted
frame, ``drop_busy``) carries its labels, since the drop is decided after its
pairs have left. While the core is unconfigured
the tip flags are 0. Pairs accepted before the first ``west_sof`` after a core
reset carry no tip flags and label 0. In cycles without ``east_valid``, ``east_height``,
``east_tip``, ``east_label``, ``east_sof`` and ``east_sol`` are 0.

Extraction
~~~~~~~~~~

Extraction starts in the first cycle in which the window end has left the
labeler (its last record written and its events queued) and the merge queue is
empty with the merge engine idle. The limits, the flags and the label count are
copied into the result registers then. A frame with no labels gives a report
with a tip count of 0 and a body center of (0, 0). It walks the labels from the highest
allocated down to 0. A label whose parent is another label adds its record into
its parent's record (counts saturating at 1,023, peaks by maximum). A label that
is its own parent is a root. Because parents are smaller than their children, a
root's record is complete when it is reached, and one tip is written for it.
Tips are numbered in the order written, from 0.

A tip's position is its centroid rounded to the nearest pixel with ties up:
``x = floor((2 Sx + n) / (2 n))`` and likewise for ``y``. Its height is
``z = peak - reference``, saturated to the 12-bit signed range -2,048 to 2,047.
The body center is the center of the tips' bounding box, kept in doubled
coordinates ``(cx2, cy2) = (x_min_tip + x_max_tip, y_min_tip + y_max_tip)``.

Extraction also keeps eight extreme tips, each the first tip in tip order that
reaches the extreme: smallest x, largest x, smallest y, largest y, smallest
``x + y``, largest ``x + y``, smallest ``x - y``, largest ``x - y``. These are
extreme slots 0 to 7. The first tip fills every slot, and a later tip replaces a
slot only when it lies strictly beyond it.

Tip store
~~~~~~~~~

Tip ``t`` is stored in bank ``(t / 2) mod 4``, word ``t / 8``, half ``t mod 2``
(bits 31:0 for the even tip). A tip word holds ``x`` in bits 9:0, ``y`` in bits
19:10 and ``z`` in bits 31:20. One read at one word address of all four banks
returns tips ``8a`` to ``8a + 7``. A frame's tips stay in the banks until its
report has ended.

A bank is enabled only in a cycle in which it is written or the tip store is
read. A tip is written in the cycle after extraction gives it, and the write
enables only the bank that holds the tip. A read enables all four banks. Reads
are made for the tip stream of a pass, for the report, and throughout a pass's
drain, when the banks read the word of the current entering candidate so that
its word is ready in the cycle the reduction ends. In all other cycles the four
banks are disabled.

Seating-plane search
~~~~~~~~~~~~~~~~~~~~

The seating plane is that of JEDEC JESD22-B108, *Coplanarity Test for
Surface-Mount Semiconductor Devices*, section 3 (terms and definitions): the
plane on which the part would rest, defined by three tips whose triangle
contains the body center. The body center may lie on an edge of the final
triangle. The search works in doubled coordinates ``X = 2x`` and ``Y = 2y`` for
every geometric test.

Start triangle. The candidates are the triangles of three extreme slots
``i < j < k``, taken in lexicographic order. A candidate is skipped when two of
its slots hold the same tip or when its area is zero. The first candidate that
contains the body center is the start triangle, with its tips in slots 0, 1 and
2 of the triangle in the order ``i``, ``j``, ``k``. If no candidate has a
non-zero area, the status is 1 (no seating plane). If no candidate with a
non-zero area contains the body center, the status is 2.

Containment. For a triangle ``V0 V1 V2`` and a point ``P`` let
``A0(P) = cross(V1 - P, V2 - P)``, ``A1(P) = cross(V2 - P, V0 - P)`` and
``A2(P) = cross(V0 - P, V1 - P)``, with ``cross(a, b) = a.x b.y - a.y b.x``,
and ``D = A0 + A1 + A2``. ``P`` is inside when every ``Ai(P) sgn(D)`` is zero or
positive. All values are exact integers.

Plane. The plane through the triangle's tips ``(xi, yi, zi)`` is solved at each
pass. With ``dxk = xk - x0``, ``dyk = yk - y0`` and ``dzk = zk - z0``:

* ``Det = dx1 dy2 - dx2 dy1``
* ``Nx = dz1 dy2 - dz2 dy1``
* ``Ny = dx1 dz2 - dx2 dz1``

The scale ``s`` is the smallest value of 0 to 7 for which
``|Nx| < 2^(1+s) |Det|`` and ``|Ny| < 2^(1+s) |Det|``. If there is none, the
search stops with status 3 (gradient out of range). The gradients are signed
Q1.14 values of the plane divided by ``2^s``, rounded half away from zero:
``g = sgn(N) sgn(Det) min(32767, floor((|N| 2^(15-s) + |Det|) / (2 |Det|)))``.
The offset is ``c = z0 2^(14-s) - gx x0 - gy y0``, exact, with 14 fraction bits.

Lift. For each tip the lanes form, exactly,
``F = z 2^(14-s) - c - gx x - gy y`` and ``q = floor(F / 128)``. The tip with the
smallest ``q`` is the entering candidate and the largest ``q`` gives the
coplanarity, ties going to the lowest tip index in both. A tip is below the
plane when ``q < -64``, which is the same as a lift rounded half up below 0.

Convergence. If no tip is below the plane, the search has converged. With
``s = 0`` the status is 0. With ``s > 0`` the status is 3, since the final plane
is out of the Q1.14 range. Scaled planes serve only as intermediate steps.

Swap. Otherwise the entering tip ``E`` replaces one vertex. With
``lambda_i = Ai(C) sgn(D)`` for the body center ``C = (cx2, cy2)`` and
``alpha_i = Ai(E) sgn(D)``, the leaving vertex is the one with
``alpha_i > 0`` and the smallest ``lambda_i / alpha_i``, compared exactly as
``lambda_i alpha_j < lambda_j alpha_i``. Ties go to the vertex with the lowest
tip index. ``E`` takes the leaving vertex's slot. The new triangle contains the
body center and has a non-zero area.

Solver registers. The solver forms each product from the coordinate
differences of the points of its next step, held in the registers ``dax``,
``day``, ``daz``, ``dbx``, ``dby`` and ``dbz``. They load in a cycle in which the
idle solver takes a request (a plane, the weights ``lambda``, the ratio test or
a cross product), and in the second of the two steps of each edge while it forms
``lambda`` or ``alpha``. They hold in all other cycles, so the six steps of a
plane read the differences loaded with its request.

Pass limit. A pass is one plane solved and evaluated. A plane that fails the
scale test is not evaluated and does not count. If the 16th plane still has a
tip below it, the search stops with status 4 (not converged) and the 16th plane
is reported, or with status 3 if that plane has ``s > 0``.

Lift and coplanarity. With the reported plane at ``s = 0`` the lift of a tip is
``floor((q + 64) / 128)``, which is ``F / 2^14`` rounded half up, saturated to
the 14-bit signed range -8,192 to 8,191. The coplanarity is the largest lift.

Status and verdict
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Plane reported
   * - 0
     - converged
     - yes
   * - 1
     - no triangle of non-zero area among the extreme tips (fewer than three
       distinct tips, or all in a line)
     - no
   * - 2
     - no start triangle contains the body center
     - no
   * - 3
     - a plane needs a scale above 7, or the converged plane has ``s > 0``
     - no
   * - 4
     - not converged after 16 passes
     - yes

With three tips or more and an oversize component, the status, passes, lifts,
coplanarity and vertex bits follow from undefined positions and carry no
meaning, and no verdict is given.

Two known limits of these rules remain. When the body center lies on an edge
shared by two lower facets, the search can end on the steeper one with
``s > 0`` and give status 3 for a good part. When all eight extreme slots fall
on two tips of a set that is not collinear, the status is 1.

Status 2 cannot occur with the body center defined above, because the center
of the bounding box lies inside the hull of the tips that touch the box, which
are extreme slots 0 to 3. It stays defined for completeness.

A verdict is given only with status 0 and none of the flags
``label_exhausted``, ``merge_overflow`` or ``oversize``. Both limits are unsigned. A tip fails when its
signed lift exceeds the lift limit, so a negative lift never fails. The part passes when the coplanarity does not
exceed the coplanarity limit and no tip fails. Where no plane is reported,
lifts, the coplanarity and the vertex bits read 0.

Report
~~~~~~

After the search, the report stream carries two header words and two words per
tip, in tip order. The last word has ``rpt_last`` set. The stream follows the
usual valid and ready rule: a word is transferred in a cycle in which
``rpt_valid`` and ``rpt_ready`` are both high, and ``rpt_valid``, ``rpt_data``
and ``rpt_last`` hold until then. Word layouts are in ``doc/interface.rst``.

Special cases
-------------

Invalid and dropped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame that is dropped has no report and adds one to ``frames_dropped``
(saturating at 255). Each cause sets its own sticky status bit.

.. list-table::
   :header-rows: 1

   * - Cause
     - Detected at
     - Status bit
   * - ``west_sof`` less than ``G_min`` cycles after the previous window end
       (both as sampled at the west pins), or while the previous frame's merge
       drain or extraction runs
     - the new frame's ``west_sof``
     - ``drop_early``
   * - row 0 longer than 512 pairs
     - pair 512 of row 0
     - ``drop_long``
   * - a row of another length than row 0, or row 0 shorter than 8 pairs
     - the pair beyond ``L0``, or the ``west_sol`` or ``west_sof`` ending a
       short row
     - ``drop_length``
   * - ``west_sof`` before the window end
     - that ``west_sof``
     - ``drop_open``
   * - window end less than ``W_min`` cycles after the previous window end
       (every window end counts, also that of a frame dropped later, and the
       first after a core reset is never too soon), or the banks still held by
       the previous report at the start of extraction
     - the start of extraction
     - ``drop_busy``
   * - core unconfigured
     - ``west_sof``
     - ``drop_unconfigured``

After a format fault (``drop_long``, ``drop_length``, ``drop_open`` on the
interrupted frame) labeling stops until the next ``west_sof``, the merge queue
is emptied, and the pass-through continues at its latency with label 0. A
``west_sof`` that ends an open window starts a new frame, which is judged by
the same rules. Format checks end at the window end. Where one ``west_sof``
both ends a short row and opens no valid window, ``drop_length`` is counted
and not ``drop_open``. A frame that starts unconfigured is counted under
``drop_unconfigured`` and not ``drop_early``. The interrupted frame and the new
frame are counted separately, also when both are found at one ``west_sof``.
A frame dropped at its ``west_sof`` or stopped by a format fault has no window
end and is checked no further, so it sets no other bit and counts for neither
``G_min`` nor ``W_min``.

Frame timing limits
~~~~~~~~~~~~~~~~~~~

The limits below are derived for the worst case of 512 labels and 512 tips and
apply to both legal values of ``LANES``.

.. list-table::
   :header-rows: 1

   * - Item
     - Bound (cycles)
     - Derivation
   * - merge drain after the window end
     - 976
     - 16 queued events whose finds walk at most 17 links, three cycles a
       link; a longer drain makes the next frame early
   * - extraction
     - ``2 n + 48`` for ``n`` labels, 1,072 at most
     - two cycles a non-root, one a root, pipeline
   * - ``G_min``, window end to next ``west_sof``
     - 2,048
     - drain and extraction
   * - search, from the last tip written to the result
     - ``16 (512 / LANES) + 1,476`` at most
     - 16 passes of ``512 / LANES + 80`` cycles and up to 196 cycles to choose
       the start triangle
   * - report with ``rpt_ready`` held high
     - 2 for no tips, ``2 + 2 T + 5 + floor((T - 1) / 4)`` for ``T`` tips,
       1,158 at most
     - four tips in nine cycles: the report fetches at most four tips ahead,
       and a tip takes nine cycles from its fetch to its lift
   * - ``W_min``, window end to window end, ``LANES`` = 8
     - 5,400
     - the longest frame that the bounds allow, about 496 tips and 16 merged
       labels with a full drain: 976 + 576 + 2,468 + 1,122 = 5,142
   * - ``W_min``, window end to window end, ``LANES`` = 4
     - 6,424
     - the same frame, 976 + 576 + 3,460 + 1,122 = 6,134

The four bounds cannot meet in one frame: 512 tips need 512 roots, so
extraction then takes 560 cycles and the drain is empty. The ``W_min`` sums
are drain, extraction, search and report, with the search of ``T`` tips taken
as ``16 (T / LANES + 80) + 196`` cycles.

Frames that keep both limits are never dropped while ``rpt_ready`` is high,
after a frame whose drain kept its bound.

Configuration ring
------------------

The ring is a 129-bit shift register on ``ring_clk``. In each cycle in which
``ring_shift`` is high, the ring shifts by one bit towards ``ring_so``:
``ring_si`` enters bit 128 and bit 0 leaves on ``ring_so``. A host therefore
sends bit 0 first and receives the old bit 0 first. The bit positions are
listed in ``doc/interface.rst``.

A cycle with ``ring_update`` high and ``ring_shift`` low is an update. An update
copies the status snapshot into bits 128 to 110 of the ring. If the handshake to
the core is idle, the update also copies bits 109 to 0 into the holding
registers, sets the ring's written flag and starts a transfer. If the handshake
is busy, the holding registers keep their value and the captured
``update_refused`` bit is 1, and the host must repeat the update. An update
while the core is in reset is accepted when the handshake is idle, and the
core loads it once its reset has ended. A cycle with
both ``ring_shift`` and ``ring_update`` high shifts and makes no update.

A transfer is a four-phase handshake: the ring raises its request, the core
sees it through a two-stage synchronizer, loads the holding registers into its
configuration, becomes configured and raises its acknowledge, the ring sees the
acknowledge through a two-stage synchronizer and lowers the request, and the
core lowers the acknowledge once it sees the request low. The handshake is idle
when the ring sees both low. A new configuration takes effect at the next
``west_sof``.

The core's status (``frames_dropped``, ``configured`` and the sticky bits)
crosses to the ring continuously through a second four-phase handshake, so a
snapshot is at most about 9 ring cycles old. After a core reset the core sends
no status for 256 core cycles (about 2.2 us), so that a request cut by the reset
has settled, and the ring's repeat of the transfer follows the first two
snapshots after that, within about 100 ring cycles of the reset.

Resets
------

Each domain's reset is asserted asynchronously and released through a
two-stage reset synchronizer in its own domain. Both clocks must run while a
reset is asserted. ``ring_clk`` may stop while neither reset is asserted; the
status snapshot is then not refreshed. While ``test_mode`` is high the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - every core control register: configuration, frame state, search,
       report, status and the core side of both handshakes
     - SRAM contents
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - ring shift register, request, written flag, status snapshot, the ring
       side of both handshakes
     - holding registers

Datapath registers (pipeline words, read captures, lane and solver operands)
have no reset and are written before they are read. The scan chains end on
such registers, so ``scan_out`` and ``scan_ring_out`` carry unknown scan data
after a reset until the first shift. They are not control outputs.

While its reset is asserted and for two rising edges after it is released, a
domain accepts nothing on its ports: pairs are not accepted, ``east_valid`` and
``rpt_valid`` are low, and ``ring_shift`` and ``ring_update`` are ignored. When
the reset rises at least 1 ns away from a rising clock edge, the first accepted
access is the one sampled at the third rising edge after the release.

Core reset alone. The core becomes unconfigured, drops the frame in progress
and any result not yet reported, and ends the report stream without a last
word. Frames that start while it is unconfigured are dropped. The ring sees
``configured`` low through the status crossing and repeats the transfer from its
holding registers when its written flag is set and the handshake is idle.

Ring reset alone. The written flag clears, so no transfer is repeated until the
host writes a configuration. A transfer in flight either completes or leaves
the core's configuration as it was, because the holding registers are not
reset. The core never loads a mixture of two configurations. After power-up the
core stays unconfigured, and drops frames, until the host's first update.

Both resets. The core is unconfigured until the host's first update.

Clocking and modes
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - 25 MHz (40 ns)
     - everything but the ring
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - configuration ring

The clocks are asynchronous, and the rules of ``func`` mode hold only at the
rated frequencies. In ``func`` mode ``test_mode`` and ``scan_en`` are
low. In ``shift`` mode both are high. Timing uses 0.26 ns setup and 0.05 ns
hold uncertainty on every clock in both modes, with 5% derates early and late,
at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C; the
SRAM macros with the kit's 1.32 V, -55 C views).

The port registers are those that take a west or report input, or drive an
east or report output, through logic alone. The clock reaches them at most
3.0 ns after ``core_clk`` at either corner, and within 0.30 ns of one another
in each port group (west input, pass-through output, report output, report
input). An east output must be valid 3.9 ns before the next edge, so an
insertion delay of 3.0 ns leaves 1.5 ns (8.695 - 3.9 - 0.26 - 3.0) for the
clock-to-output delay and the wire to the pin. The skew bound lets the top
level treat each port group as one arrival.

The bound of 3.0 ns is set by the outputs. The report input group comes
nearest to it (2.923 ns at the slow corner in release-1.1, 2.947 ns in release-1) because its registers
include ``lift_level``, which the tree reaches through one of its slower
branches. For an input a later clock adds the same time to the 4.3 ns left for
the path from the pin, and costs only hold delay at the fast corner, where the
group's insertion is 1.384 ns (release-1.1). The figure therefore stands, and the input
groups keep the bound so that the top can treat every port group alike.

Every register is on a scan chain. Eight chains on ``core_clk`` run from
``scan_in[i]`` to ``scan_out[i]`` and one on ``ring_clk`` from ``scan_ring_in``
to ``scan_ring_out``. No chain mixes clocks, so no lockup latch is needed, and
no chain ends on a synchronizer's first stage. The first register of a chain
takes ``scan_in`` and the last drives ``scan_out``, so both count among the
port registers whose clock arrivals the skew bound holds. Where its chain
allows, neither is behind a clock gate nor a register that captures an SRAM's
output, since those sit on the tree's longer branches. The chains are stitched
by placement, each in a strip of the core that it runs up on the east side and
back down on the west, so that both ends lie at the strip's south end, away
from the tip banks, whose registers the clock reaches late. In the RTL the scan outputs are tied low. Clock gates with a test
enable driven by ``scan_en`` sit on each lane and on the solver.

In ``func`` mode a gated clock rises only at the end of a cycle in which its
enable was high, and stays low while its unit is idle. The lane clocks run from
the first read of a pass's tip stream until its reduction ends, and the clock
of lane 0 also runs while the report forms lifts. The solver clock runs from
the start of a search of three or more tips until its result is given. In
``shift`` mode ``scan_en`` holds the gates of the lanes and the solver open.

The crossings are the two handshakes and the resets. Each crossing signal
enters a two-stage synchronizer, and the handshake data is stable while the
request or acknowledge that qualifies it is high. The timing constraints bound
each crossing path to one destination period.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Ports
   * - ``u_prev_row``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - previous-row words
     - A reads, B writes
   * - ``u_merge_table``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - parent of each label
     - A writes, B reads
   * - ``u_stats_lo``, ``u_stats_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - component records
     - A reads, B writes
   * - ``u_tip_bank0`` to ``u_tip_bank3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - tip words
     - extraction writes, search and report read

A previous-row word holds the label (bits 8:0), the tip mask (bits 10:9) and
the row parity (bit 11). A merge-table word holds the parent label in bits 8:0.
A 64-bit record holds the count in bits 9:0, the x sum in bits 29:10, the y sum
in bits 49:30 and the peak in bits 63:50. ``u_stats_lo`` holds bits 31:0 and
``u_stats_hi`` bits 63:32.

Every read is captured in a register beside the macro pins with no logic before
it, because the two-port macros give read data 6.4 to 6.7 ns after the clock at
the slow corner. Where a read and a write meet on one address in one cycle, the
user of the wrapper forwards the new data and never uses the macro's result.
The wrappers tie the BIST inputs inactive and ``A_DLY`` and ``B_DLY`` high.

Floorplan
---------

The core is sized for 47% utilization, counting standard cells and macros over
the core area, with a 1.6:1 outline whose long axis runs west to east. The
outline was fixed at RTL freeze on the netlist of commit ``667ad69``, whose
cells take 756,543 um2 with scan flops and without synthesis buffers. The core
is 2,211.36 x 1,383.48 um (3,059,372 um2) and the die 2,231.52 x 1,406.16 um
(3,137,874 um2), with a margin of 10.08 um on the west and east and 11.34 um on
the north and south. The outline stays as fixed for later netlists, so their
utilization at the floorplan can differ slightly from 47%. The macros take 680,220 um2. Every macro is placed R0 or MX with its pins facing
the logic that uses it, with a 20 um halo. A register that captures a macro
output is placed beside that pin, just outside the halo, because the 64x64
macro drives at most 64 fF.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north-west band
     - ``u_prev_row`` and ``u_merge_table``, R0, pins facing south
   * - south-west band
     - ``u_stats_lo`` and ``u_stats_hi``, MX, pins facing north
   * - west center
     - ingest beside the west pins, labeler, merge engine, extraction
   * - north-east stack
     - the four tip banks, R0, about 100 um from the east edge, with a lane
       channel under each
   * - channels
     - lanes ``2k`` and ``2k+1`` under bank ``k``, at 65% density or less
   * - south-east
     - reduction tree, solver, search control, report, east pins
   * - north, between the bands
     - pins of the ring, clocks, resets and scan; the configuration ring

The west edge carries the height input, the east edge the pass-through and the
report, the north edge the ring, clocks, resets and scan, and the south edge no
signal pins. Signals route on Metal1 to Metal5. Metal5 stripes run
horizontally across the SRAMs' Metal4 supply pins and TopMetal1 stripes run
vertically. The block's supply pins are the TopMetal1 stripes, and TopMetal2 is
left to the top level. The static drop limit is 3% on each rail.

Eight-lane derivative
---------------------

The derivative is the same design at ``LANES`` = 8, a second hardened block
beside release 1.1 with the same top module ``nalanda_cpl``, ports, pin order,
edges, clocks and modes. Its package is ``rtl/cpl_pkg_l8.sv`` (module name
``cpl_pkg``, ``LANES`` = 8), listed in place of ``rtl/cpl_pkg.sv`` in its own
design description ``design_l8.json``; every other source file is release
1.x's, unchanged. Its flow settings are ``flow/nalanda_cpl_l8/``, its sign-off
configuration ``signoff/nalanda_cpl_l8.toml`` and its build folder
``build/l8``.

Lanes and the pass. One read at one address of the four tip banks gives eight
tips; bank ``k``'s two tips go to lanes ``2k`` and ``2k+1``. A stream takes
512 / 8 = 64 cycles and a pass 64 + 80 cycles, so the search bound is
16 x (64 + 80) + 196 = 2,500 cycles from the last tip written to the result.
The reduction tree keeps its two register stages as in release 1.x: its first
stage merges four lanes (lanes 0 to 3, and 4 to 7) and registers the result,
its second merges the two results with the running extremes, and no register
is added to the pass loop. The bench's workload frame of 512 tips and 16
passes measured 2,489 cycles at eight lanes (1,024 streaming and 1,465 beyond).
``W_min`` is 5,400 cycles ("Frame timing limits").

Outline. The outline follows release 1.x's rules on the derivative's
netlist at its RTL freeze: 47% utilization counting standard cells with scan
flops and without synthesis buffers plus the macros, a 1.6:1 rectangle with its
long axis west to east, and the same edges. The synthesized netlist has 73,451
cells, 69,987 without synthesis buffers, whose cells take 939,431 um2 with
scan flops; with the macros' 680,220 um2 the core at 47% is 3,446,066 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 2,348.16 x 1,466.64 um (3,443,905 um2), 47.0% utilization
   * - die
     - 2,368.32 x 1,489.32 um (3,527,186 um2), margins 10.08 um west and
       east and 11.34 um north and south
   * - macros
     - placed as in release 1.x ("Floorplan"), the tip banks about 100 um
       from the east edge

The outline is fixed in ``flow/nalanda_cpl_l8/outline_frozen.tcl`` and stays
for later netlists; the floorplan check compares the core and die with it.

Lane channels. Each tip bank has a channel under it, 160 um tall between the
banks, that holds its lane pair. Its top rows, a band of four rows (15.12 um)
under the bank's halo, take the registers that capture the bank's outputs
beside their pins and the cells that legalization moves out of the lane
region. Below the band, the lane region holds the pair: global placement and
its legalization keep the pair's flops and the gates that feed them alone
inside it, and no other cell. The region's area is the pair's cells with scan
flops grown by 15% for the clock tree and repair, at 65% density over whole
rows; it extends west until its rows hold that area. Its edges lie on rows and
sites. Once the placement is saved the regions are taken out of the database,
so the clock tree's and the repairs' buffers legalize beside the lanes; the
lanes keep their places. The reduction tree's first stage merges four lanes
from two channels and is placed freely.

.. list-table::
   :header-rows: 1

   * - Bank
     - Lanes
     - Lanes (um2)
     - Grown (um2)
     - Band (rows)
     - Region (rows)
     - Width (um)
   * - 0 to 2
     - 2k, 2k+1
     - 83,814
     - 96,387
     - 4
     - 27 (102.06 um)
     - 1,452.96
   * - 3
     - 6, 7
     - 83,814
     - 96,387
     - 4
     - 32 (120.96 um)
     - 1,225.92

The bank's read captures (4,064 um2 with scan flops) lie in the band and a
quarter of the reduction tree (10,555 um2) outside the channels. Bank 3's
channel lies on the south halo of its bank alone, so its region has more rows
and needs less width. Each region's density is measured at the floorplan, the
placement, after the clock tree and on the final database (``make
l8-floorplan-checks``), counting every cell inside it, and must stay at 65% or
less.

RTL freeze. The derivative's RTL is frozen at the files that
``design_l8.json`` lists, as they stand since commit ``1a57537``: release
1.x's sources unchanged and ``rtl/cpl_pkg_l8.sv`` with ``LANES`` = 8. The
outline above (core 2,348.16 x 1,466.64 um, die 2,368.32 x 1,489.32 um,
3,527,186 um2) is derived from that RTL's netlist and stands as the
derivative's die-area goal, held by its sign-off as the locked goal
``die_area_um2``, 3,527,181 to 3,527,191 um2. ``flow/nalanda_cpl_l8/rtl_freeze.sha256``, written
by ``scripts/rtl_freeze.py``, holds each file's SHA-256; ``make
l8-freeze-check`` fails on a changed, missing or added file (in CI and in the
derivative's own checks), and fails on
``tests/cases/rtl_freeze_bad/changed_lane.sha256`` as it must. A change to the
RTL after the freeze needs a new outline derivation and a new manifest.
