Nalanda-CPL interface
=====================

This document lists what is seen at the ports of ``nalanda_cpl`` and in its
configuration ring, and settles the order wherever two requests meet on one
address or resource. Behaviour and timing limits are in the specification
(``doc/specification.rst``).

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF in the
timing constraints. The budgets are measured from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     -
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     -
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     -
     - ring reset, active low
   * - ``west_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - 3.5 ns input
     - a pair is present
   * - ``west_sof``
     - in
     - 1
     - west
     - ``core_clk``
     - 3.5 ns input
     - first pair of a frame
   * - ``west_sol``
     - in
     - 1
     - west
     - ``core_clk``
     - 3.5 ns input
     - first pair of a row
   * - ``west_height``
     - in
     - 28
     - west
     - ``core_clk``
     - 3.5 ns input
     - pixel ``2p`` in bits 13:0, pixel ``2p+1`` in bits 27:14
   * - ``east_valid``, ``east_sof``, ``east_sol``
     - out
     - 1 each
     - east
     - ``core_clk``
     - 3.9 ns output
     - west signals, 6 cycles later
   * - ``east_height``
     - out
     - 28
     - east
     - ``core_clk``
     - 3.9 ns output
     - west heights, 6 cycles later
   * - ``east_tip``
     - out
     - 2
     - east
     - ``core_clk``
     - 3.9 ns output
     - tip flags of pixels ``2p`` (bit 0) and ``2p+1`` (bit 1)
   * - ``east_label``
     - out
     - 9
     - east
     - ``core_clk``
     - 3.9 ns output
     - the pair's provisional label, 0 without one
   * - ``rpt_valid``, ``rpt_last``
     - out
     - 1 each
     - east
     - ``core_clk``
     - 4.3 ns output
     - report word present, last word of a report
   * - ``rpt_data``
     - out
     - 32
     - east
     - ``core_clk``
     - 4.3 ns output
     - report word
   * - ``rpt_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - 4.3 ns input
     - the receiver takes the word
   * - ``ring_si``, ``ring_shift``, ``ring_update``
     - in
     - 1 each
     - north
     - ``ring_clk``
     - 16 ns input
     - ring data, shift enable, update
   * - ``ring_so``
     - out
     - 1
     - north
     - ``ring_clk``
     - 16 ns output
     - ring bit 0
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - static in each mode
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - north
     - ``core_clk``
     - constraints file
     - core scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1 each
     - north
     - ``ring_clk``
     - constraints file
     - ring scan chain

In the RTL ``scan_out`` and ``scan_ring_out`` are tied low, since the chains are
stitched in the layout.

Pin order
~~~~~~~~~

The pins of each edge stand in one group, in the order of
``flow/nalanda_cpl/pin_order.txt``: from south to north on the west and east
edges and from west to east on the north edge, one routing pitch apart. On the
west edge ``west_valid``, ``west_sof`` and ``west_sol`` come first, then
``west_height[0]`` to ``west_height[27]``. The east edge repeats that order for
the pass-through, followed by ``east_tip``, ``east_label`` and the report
(``rpt_valid``, ``rpt_last``, ``rpt_data[0]`` to ``rpt_data[31]``,
``rpt_ready``). The north edge runs from ``core_clk`` to ``scan_ring_out`` in
the order of the port table. The file is the pin order handed to the top
level, and the floorplan stops on a port that it does not name.

Report words
------------

A report is two header words followed by two words for each tip in tip order.
``rpt_last`` marks the final word, which is header word 1 when there are no
tips.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - coplanarity, 0 where no plane is reported
   * - 14
     - verdict given
   * - 15
     - part passes (0 without a verdict)
   * - 20:16
     - passes made, 0 to 16
   * - 23:21
     - status, 0 to 4
   * - 24
     - ``label_exhausted``
   * - 25
     - ``merge_overflow``
   * - 26
     - ``oversize``
   * - 31:27
     - 0

.. list-table:: Header word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - tip count, 0 to 512
   * - 20:10
     - body center ``cx2`` (doubled x)
   * - 31:21
     - body center ``cy2`` (doubled y)

.. list-table:: Tip word A
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``x``
   * - 19:10
     - ``y``
   * - 31:20
     - ``z``, signed

.. list-table:: Tip word B
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - lift, signed, 0 where no plane is reported
   * - 14
     - tip fails (0 without a verdict)
   * - 15
     - tip is a vertex of the reported triangle
   * - 24:16
     - tip index
   * - 31:25
     - 0

Configuration ring
------------------

Bit 0 is next to ``ring_so``. Bits 109 to 0 are configuration, loaded into the
holding registers by an accepted update. Bits 128 to 110 are status, loaded by
every update.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 9:0
     - ``x_min``, first window column
     - 0
   * - 19:10
     - ``x_max``, last window column
     - 0
   * - 29:20
     - ``y_min``, first window row
     - 0
   * - 39:30
     - ``y_max``, last window row
     - 0
   * - 53:40
     - ``band_low``, lowest tip height
     - 0
   * - 67:54
     - ``band_high``, highest tip height
     - 0
   * - 81:68
     - ``copl_limit``, largest passing coplanarity
     - 0
   * - 95:82
     - ``lift_limit``, largest passing lift
     - 0
   * - 109:96
     - ``reference``, frame reference height
     - 0
   * - 117:110
     - ``frames_dropped``, saturating at 255
     - 0
   * - 118
     - ``configured``
     - 0
   * - 119
     - ``update_refused``, this update met a busy handshake
     - 0
   * - 120
     - ``drop_early``
     - 0
   * - 121
     - ``drop_long``
     - 0
   * - 122
     - ``drop_length``
     - 0
   * - 123
     - ``drop_open``
     - 0
   * - 124
     - ``drop_busy``
     - 0
   * - 125
     - ``drop_unconfigured``
     - 0
   * - 126
     - ``label_exhausted``, any frame since the core reset
     - 0
   * - 127
     - ``merge_overflow``, any frame since the core reset
     - 0
   * - 128
     - ``oversize``, any frame since the core reset
     - 0

The status bits from 120 up are sticky and clear only with ``core_rst_n``.
``frames_dropped`` also clears with ``core_rst_n``. ``configured`` and
``update_refused`` are the values at the update.

Host sequence. Shift 129 bits with the new configuration in bits 109 to 0, pulse
``ring_update`` for one cycle, then shift 129 bits to read the configuration
back and the status captured by the update. If ``update_refused`` is set, wait
and repeat the update.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Where
     - Requests
     - Outcome
   * - previous-row memory
     - read of word ``p+2`` and write of word ``p-1`` or older in one cycle
     - different addresses for rows of 8 pairs or more, so no forwarding is
       needed; words 0 and 1 of the previous row come from registers
   * - merge table, port A
     - labeler's root write and merge engine's write in one cycle
     - the labeler writes, the merge engine waits one cycle
   * - merge table, read and write of one label
     - merge engine reads a word that a write in flight changes
     - the engine forwards its own pending write; a root write by the labeler
       is to a new label that no queued event names
   * - stats memories
     - read of a record whose update is in flight
     - the stats unit forwards the newest value; the macro's result is not used
   * - merge table and stats
     - labeler and merge engine against extraction
     - never together: extraction starts after the window end with the queue
       empty, and a frame that starts before extraction ends is dropped
   * - tip banks
     - extraction writes against search or report reads
     - never together: a frame's extraction starts only when the previous
       report has ended, else that frame is dropped (``drop_busy``)
   * - configuration
     - an accepted transfer against ``west_sof``
     - a frame uses the configuration held at its ``west_sof``; a transfer that
       completes later applies from the next frame
   * - configuration
     - ``ring_update`` against a busy handshake
     - refused, ``update_refused`` set in the captured status
   * - configuration
     - ``ring_update`` while the core is in reset
     - accepted when the handshake is idle; the core loads it once its reset
       has ended
   * - report
     - ``rpt_ready`` low
     - the word holds; the search of the next frame is not affected, but its
       extraction waits for the banks and drops the frame if they are held
   * - ring
     - ``ring_shift`` and ``ring_update`` in one cycle
     - shift only
