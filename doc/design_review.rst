Design review
=============

The plan was reviewed before design work by reading the requirements and the plan and working concrete
cases through it. Two rounds were held. The first covered ordinary operation, limits and mode changes, and
the timing and area budgets (R1 to R13). The second worked resets and stale state through the plan (S1 to S4).
Each row gives the failing case, its severity, the fix now in the specification and the test or run that
covers it. Bench runs are named as in ``design.json`` (``test=NAME``); the protocol models run under
``make model``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tag macro has no write mask. With only the valid bits in flops, a second packet into way 1 of a set
       overwrites the tag of the packet in way 0, whose demand then misses for good.
     - serious
     - Valid bits and tag fields are kept in flops (256 x 5). An arrival writes its whole merged set row in one
       access. The lookup still reads the macro.
     - ``test=misses`` (four ways of one set filled, then demanded in turn); lookup model
   * - R2
     - Demands carry no parity and the parity register changes at an unknown point of the demand stream, so a
       late write makes a demand of the next sweep miss for good.
     - serious
     - Parity is stamped on each spinor and demand at acceptance. A new value is applied only with the
       transmit pipeline empty and no demand outstanding, and both ports are held off until then.
     - ``test=parity``
   * - R3
     - A core reset alone loses credits and misframes every later packet; after a reset of one domain the
       core's copy of the registers is stale.
     - serious
     - A core reset is a link reset. After either reset the whole configuration is sent again and the ports
       stay closed until it arrives.
     - ``test=reset_core``, ``test=reset_apb``
   * - R4
     - With full 64-site sweeps the 33rd packet of a face finds its set full, the shared in-order ``sp_in``
       stops, and the receiver waits for packets behind it.
     - serious
     - Checkerboard sweeps only (32 sites a face, four a set); sweep k+1 is sent and demanded only after
       sweep k.
     - message model; ``test=workload`` (overlapping sweeps)
   * - R5
     - Q1.15 overflow at +-1.0: 0x7FFF - 0x8000 halves to 32767.5, rounds to +1.0 and wraps; the rebuild's
       negation of 0x8000 wraps.
     - serious
     - Saturate after rounding; negate with saturation.
     - ``test=limits``
   * - R6
     - An arrival into a demand's set that is granted in the demand's compare cycle is not seen by the compare,
       and the wait that starts afterwards never sees it either.
     - serious
     - An arrival granted in the compare cycle also triggers the retry.
     - lookup model; ``test=misses`` (offset sweep)
   * - R7
     - The packet sent on transmit link 1 arrives on the neighbour's receive link 0. Checking face equal to
       link rejects all traffic, and a loopback of link n to n hides it.
     - serious
     - Receive link n carries sender face n xor 1, files under local face n, compares only fs[5:3] and parity,
       and rebuilds with face n xor 1. The bench's neighbour crosses link n to n xor 1.
     - every bench run
   * - R8
     - One holding register a link cannot cover the credit loop, so four backward links give one packet in
       more than 5 cycles.
     - serious
     - R = 2 packets of buffering a link, credit returned as a packet moves into the reorder buffer, the link
       layer's delay stated as an assumption.
     - ``test=workload``, ``test=stalls`` (link-layer delay)
   * - R9
     - The outline gave 50.2%, not 52%.
     - minor
     - The outline is derived from the first synthesis's cell area at 52%.
     - floorplan check
   * - R10
     - One row a cycle on three multipliers leaves multipliers 4 and 5 idle, so K = 4 still takes 6 cycles.
     - minor
     - The RTL builds K = 3 and K = 6 only.
     - ``test=workload``
   * - R11
     - With two link words, the third backward spinor's header finds no free word.
     - minor
     - Three words; a fetch waits for a free word.
     - ``test=workload`` (back-to-back backward spinors)
   * - R12
     - A load restart in mid-word shifts every later link word.
     - minor
     - ``ld_ready`` is low until the beat and address counters are clear; the source is idle at a restart.
     - ``test=loads``
   * - R13
     - Reloading a count of available credits when the limit drops from 4 to 1 with 3 outstanding lets the
       returns raise it back to 4.
     - minor
     - Outstanding packets are counted and compared with the limit.
     - ``test=stalls``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Receive links have no ready and no start mark. If the link layer leaves reset holding credits and sends
       word 0 at once, the deframer, still held by its reset synchroniser, loses words 0 and 1 and stays
       misframed.
     - serious
     - The link layer holds no credits after a core reset. Each deframer gives its two credits only after its
       own reset has ended.
     - ``test=reset_core`` (words offered in the first cycle after reset)
   * - S2
     - A core reset clears the valid flops but not the tag macro, so a stale or random macro row can hit a
       demand before its packet arrives.
     - serious
     - Each way's compare is qualified by its valid flop; the macro's valid bit is not used.
     - ``test=reset_core`` (same site and parity demanded again after reset); the lookup model, whose tag
       memory starts random; gate-level runs from random starts and from all ones
   * - S3
     - A core reset between the two beats of a spinor leaves the west ports out of step, since beats carry no
       mark.
     - serious
     - The stencil engine's west interface is reset with the core: it discards partial spinors and outstanding
       demands and restarts with beat 0. Stated in the integration notes.
     - ``test=reset_core``
   * - S4
     - An APB reset in mid-sweep reopens the ports under reset values of parity and face enables before
       software has restored them.
     - serious
     - After an APB reset the core keeps its applied configuration and holds ``sp_in_ready``, ``dem_ready``
       and ``ld_ready`` low until software has rewritten the registers and set ``cfg_valid``.
     - ``test=reset_apb``
