Interface specification
=======================

This is what ``hxe`` shows at its ports and registers. It is written so that the block can be verified from
it. Cycle numbers count ``core_clk`` cycles, and cycle 0 is the handshake named in each rule.

Ports
-----

All signal ports are on ``core_clk`` except the APB group, which is on ``apb_clk``. Outputs are driven from
flip-flops, except ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, which are decoded from APB-domain
registers and the address.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``core_clk``
     - in
     - 1
     - north
     - 1.125 GHz (888.889 ps), the link PHYs' word clock, and 1.25 GHz (800 ps) in the speed grade
   * - ``apb_clk``
     - in
     - 1
     - north
     - 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, active low, synchronous, retimed by two flops
   * - ``apb_rst_n``
     - in
     - 1
     - north
     - APB reset, active low, synchronous, retimed by two flops
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - north
     - chains 0 to 15 on ``core_clk``, chain 16 on ``apb_clk``
   * - ``sp_in_valid``, ``sp_in_ready``
     - in, out
     - 1
     - west
     - spinor in, one beat a handshake
   * - ``sp_in_data``
     - in
     - 224
     - west
     - spinor beat
   * - ``sp_out_valid``, ``sp_out_ready``
     - out, in
     - 1
     - west
     - rebuilt spinor out
   * - ``sp_out_data``
     - out
     - 224
     - west
     - spinor beat
   * - ``dem_valid``, ``dem_ready``
     - in, out
     - 1
     - west
     - demand for a received half-spinor
   * - ``dem_face``
     - in
     - 3
     - west
     - local face of the demand
   * - ``dem_site``
     - in
     - 8
     - west
     - local site of the demand
   * - ``tx_valid``
     - out
     - 8
     - east
     - bit n: a word of link n is on ``tx_data``
   * - ``tx_data``
     - out
     - 128
     - east
     - link n in bits [16n+15:16n]
   * - ``tx_credit``
     - in
     - 8
     - east
     - bit n: credits of transmit link n; each cycle in which bit n is high carries one packet credit
   * - ``rx_valid``
     - in
     - 8
     - east
     - bit n: a word of receive link n is on ``rx_data``
   * - ``rx_data``
     - in
     - 128
     - east
     - link n in bits [16n+15:16n]
   * - ``rx_credit``
     - out
     - 8
     - east
     - bit n: credits of receive link n to the link layer; each cycle in which bit n is high carries one
       packet credit
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1
     - north
     - link load stream
   * - ``ld_data``
     - in
     - 64
     - north
     - load beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB (AMBA APB3 transfers with wait states and error response)
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - north
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - transfer end and error

Valid/ready ports follow the usual rule: a transfer happens in a cycle in which both are high, the sender
keeps valid and data steady until then, and ready may depend on nothing that the sender drives in the same
cycle.

Formats
-------

Numbers
~~~~~~~

A component is Q1.15, a signed 16-bit two's complement number with 15 fraction bits, so 0x7FFF is
32767/32768 and 0x8000 is -1.0. A complex number is 32 bits, ``{im[31:16], re[15:0]}``. A spin holds three
colours, colour c in bits [32c+31:32c]. The site scale is an IEEE 754 binary32 number.

Spinor beats
~~~~~~~~~~~~

A spinor crosses the west edge in two beats, beat 0 first. Beats carry no mark.

.. list-table::
   :header-rows: 1

   * - Beat
     - [223:192]
     - [191:96]
     - [95:0]
   * - 0
     - header
     - spin 1
     - spin 0
   * - 1
     - scale
     - spin 3
     - spin 2

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - On ``sp_in``
     - On ``sp_out``
   * - [2:0]
     - face
     - read
     - the demand's face
   * - [15:8]
     - site
     - read
     - the demand's site
   * - [16]
     - parity
     - ignored
     - the demand's parity
   * - [17]
     - error
     - ignored
     - the packet arrived with a wrong face field
   * - others
     - zero
     - ignored
     - zero

Faces and sites
~~~~~~~~~~~~~~~

The face code is ``f = {mu[1:0], backward}``, with mu = 0, 1, 2, 3 for x, y, z, t; odd codes are the backward
faces. Transmit link n and receive link n serve face n. The site is ``s = {t, z, y, x}``, two bits each
(x = s[1:0]). The face-site index ``fs[5:0]`` is the site with the two bits of coordinate mu removed, in
order:

.. list-table::
   :header-rows: 1

   * - mu
     - fs
   * - 0 (x)
     - s[7:2]
   * - 1 (y)
     - {s[7:4], s[1:0]}
   * - 2 (z)
     - {s[7:6], s[3:0]}
   * - 3 (t)
     - s[5:0]

The mu coordinate itself is never checked or used, so any site may be sent on any face.

Packets and link words
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Packet, 256 bits
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - spin 0 of the half-spinor
   * - [191:96]
     - spin 1 of the half-spinor
   * - [223:192]
     - scale
   * - [226:224]
     - sender's face
   * - [234:227]
     - sender's site
   * - [235]
     - parity
   * - [255:236]
     - zero

A packet crosses its link as 16 words, word k = packet[16k+15:16k], word 0 first, one word a cycle. On the
transmit side ``tx_valid[n]`` is high for exactly the 16 cycles of a packet, and the words of a packet are
back to back.

The gauge link of a site is a 3x3 complex matrix U of 288 bits, entry e = U[e/3][e%3] in bits
[32e+31:32e]. It is stored at address ``{mu[1:0], fs[5:0]}``.

Load stream
~~~~~~~~~~~

A link word is loaded as five 64-bit beats. Beat b (0 to 3) carries link bits [64b+63:64b], which are
entries 2b and 2b+1; the low half of beat 4 carries entry 8 and its high half is ignored. Link words come
in address order 0, 1, ..., 255 from the end of a core reset or from the cycle in which a load restart clears
the counters (see Load restart), and the address then wraps to 0.

Arithmetic
----------

We use the DeGrand-Rossi basis:

.. code-block:: text

   gamma_x = [[0,0,0,i],[0,0,i,0],[0,-i,0,0],[-i,0,0,0]]
   gamma_y = [[0,0,0,-1],[0,0,1,0],[0,1,0,0],[-1,0,0,0]]
   gamma_z = [[0,0,i,0],[0,0,0,-i],[-i,0,0,0],[0,i,0,0]]
   gamma_t = [[0,0,1,0],[0,0,0,1],[1,0,0,0],[0,1,0,0]]

Backward faces use the projector (1 + gamma_mu), s = +1, and forward faces (1 - gamma_mu), s = -1. The
half-spinor is the first two spins of the projected spinor, and the receiver rebuilds the other two:

.. list-table::
   :header-rows: 1

   * - mu
     - h0
     - h1
     - spin 2
     - spin 3
   * - x
     - psi0 + s i psi3
     - psi1 + s i psi2
     - -s i h1
     - -s i h0
   * - y
     - psi0 - s psi3
     - psi1 + s psi2
     - s h1
     - -s h0
   * - z
     - psi0 + s i psi2
     - psi1 - s i psi3
     - -s i h0
     - s i h1
   * - t
     - psi0 + s psi2
     - psi1 + s psi3
     - s h0
     - s h1

Projection
   Each real and imaginary part of h is the exact 17-bit sum of two components, halved with round-half-even
   and saturated to [-32768, 32767]. So 0x7FFF - 0x8000 gives 32767.5, which rounds to 32768 and saturates
   to 0x7FFF. Multiplying by i maps (re, im) to (-im, re) before the sum, exactly.

Scale
   The scale is doubled exactly. Zero keeps its sign. A subnormal has its exponent and fraction fields
   shifted left by one. A normal number with exponent field below 254 gets one more. Exponent 254 becomes
   infinity of the same sign. Infinity and NaN pass with their bits unchanged.

Pre-multiply
   On backward faces each spin j becomes ``out_j[r] = sum over c of U[r][c] * h_j[c]``. The 12 real products
   of a row and spin are exact, the six-term sums are exact, and each sum is rounded once to Q1.15: divided
   by 2^15 with round-half-even and saturated to [-32768, 32767]. Forward faces pass unchanged. Scale, face,
   site and parity pass unchanged.

Rebuild
   For receive link n the sender's face is n xor 1, taken from the link and not from the packet's face
   field. Its mu and s select the row of the table. A negation saturates, so -(0x8000) gives 0x7FFF, and a
   product with i or -i is a swap of the parts with one saturating negation. The scale passes unchanged.

Transmit
--------

Normal operation
~~~~~~~~~~~~~~~~

The stencil engine sends a spinor as two beats on ``sp_in``. When beat 0 is accepted, the header's face and
site are read and the applied sweep parity is stamped on the spinor. If the face is enabled, the spinor is
projected for that face. A backward-face half-spinor is then pre-multiplied by the link at ``{mu, fs}``, which
the link fetch reads from the link store as soon as beat 0 is accepted. Only spinors of enabled backward faces
fetch a link. The packet is written to the staging memory of its link and sent as 16 words once its link holds
a credit.

``sp_in_ready`` is low while the core is in reset, while no configuration with ``cfg_valid`` set is applied,
while a parity change waits, and while the input queue (two spinors) is full.

A spinor whose face is disabled when its beat 0 is accepted is taken in full, dropped, and counted in DROPPED.
A dropped spinor counts from the handshake of its beat 0. A face enable applies to spinors whose beat 0 is
accepted after the new value has arrived in the core.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With K complex multipliers (``NUM_CMUL``, 3 or 6), the pre-multiplier takes one row of U for one spin each
cycle at K = 3 and for both spins at K = 6, so it takes a backward-face half-spinor every 18/K cycles: 6 at
K = 3 and 3 at K = 6.

A packet is written to staging as four 64-bit rows. Transmit links 2m and 2m+1 share staging memory m,
which takes one row a cycle, and rows for two different staging memories can be written in the same cycle.
At K = 6 a packet therefore follows the one before it by 3 cycles when the two go to different staging
memories (faces 1, 3, 5, 7 in turn, for example), and by 4 cycles when they go to the same one. At K = 3
packets are 6 cycles apart in either case. The four backward links together send one packet every 4
cycles, so at K = 6 the rate of 3 cycles holds for bursts that the eight staging slots of each link absorb,
and a longer stream settles at the rate of the links. A forward-face packet waits until every row before it
has been written, so forward packets are 5 cycles apart at either K.

The transmit latency from the handshake of the last beat of a spinor (cycle 0) to the first word of its
packet on ``tx_data`` is at most 17 cycles when the pipeline and the link are idle and the link holds a
credit. The design gives 12 cycles at K = 6 and 14 at K = 3 for backward faces, and 10 for forward faces,
counted from the handshake edge to the edge at which ``tx_valid`` is first seen high. A packet's first word
follows its last staging row by 3 cycles, or by 4 when the other link of its staging memory holds the read
cycle: a running link owns one read cycle in four, and an idle link starts in a cycle that its partner does
not own.

``tx_data`` is not reset. It keeps its last word while ``tx_valid`` is low, except that a core reset may
change it until the core has left the reset. TX_PACKETS counts in the cycle of word 0.

Credits
~~~~~~~

Each transmit link keeps a count of outstanding packets: one more when a packet is committed to the link
(its row 0 is read from staging, two cycles before its first word), one fewer for each cycle in which its
``tx_credit`` bit is high. A packet is committed only while the count is below the link's field of
CREDIT_LIMIT. ``tx_credit`` is registered first, so a credit in cycle c can let a packet be committed in cycle
c+2, and its first word comes in cycle c+4. A new limit applies to commits from the cycle after it arrives in
the core and does not change the count, so lowering a limit below the count stops the link until enough
credits return, and a limit of 0 stops it. A credit that arrives with nothing
outstanding is ignored. A core reset clears the counts, since the link layer is reset with the core.

Link store
~~~~~~~~~~

The link store is one single-port memory, shared by the fetch and the load stream with fixed priority: a
fetch is granted over a load write. A fetch and a load write of the same address that are both pending in
one cycle give the fetch the old word; the load is written in the next cycle in which no fetch is pending.
The link buffer holds three words, one in use by the multipliers and two ahead, and a fetch waits for a
free word. A fetch request is taken only while a word is free for it and goes to the store at once, and
beat 0 of a spinor is not accepted while a request would still be waiting after it. With the input queue of
two spinors and the half-spinor register ahead of the multipliers, a fourth request can never meet three held
words, so every request is fetched in the cycle it is made.

The load stream assembles five beats into a link word, and ``ld_ready`` is low while an assembled word waits
for its write, so a word takes six cycles when no fetch is pending. The STATUS load address counts written
words. Which beats and words a restart discards is given under Load restart.

Receive
-------

Normal operation
~~~~~~~~~~~~~~~~

The packet sent on the neighbour's transmit link n xor 1 arrives on receive link n. The link layer sends a
word only while it holds a credit of that link. Each deframer holds two packets: the one being assembled and
one finished. It gives two credits on ``rx_credit``, in two consecutive cycles, after its reset has ended
and one more each time a packet moves into the reorder buffer, so the link layer holds zero credits after a
core reset until the deframer can take words. A word is taken in each cycle in which ``rx_valid[n]`` is
high; 16 words make a packet.

A finished packet is filed under local face n, in set ``{n, fs[2:0]}`` (fs from the packet's site field and
mu = n[2:1]), with tag ``{parity, fs[5:3]}``. A packet whose face field is not n xor 1 is filed all the same
with its error flag set, and is counted in FACE_ERRORS. The reorder buffer has 64 sets of four ways, so one
checkerboard sweep of a face fills its eight sets exactly. A packet goes into the lowest-numbered free way
of its set. A packet whose set is full waits in its deframer and holds back that link's credits.

The stencil engine asks for a half-spinor with a demand: its own face and site. The applied sweep parity
is stamped on the demand when it is accepted. A demand hits a way whose valid flag is set and whose tag is
``{parity, fs[5:3]}``; the way is freed, and the rebuilt spinor is returned as two beats on ``sp_out``. A
demand that misses waits, and is looked up again after every arrival into its set, including an arrival
granted in the cycle of its own compare. Demands are answered in the order they are accepted. A demand starts
its lookup only when there is room for its answer in the two-entry answer buffer, and keeps that room through
misses and retries, so a stalled ``sp_out`` never loses an answer. MISSES counts demands whose first lookup
missed. Up to four demands wait in the demand queue behind the one being looked up. With ``sp_out`` stalled
the block takes seven demands in all (two answered, one at the head waiting for answer room and four behind
it), or five when the head is a miss (the miss and four behind it). One demand at a time is looked up, the
next in the cycle after the compare of the one before, and a demand behind a waiting miss is looked up only
when it reaches the head. ``sp_out_data`` is not reset and is undefined while
``sp_out_valid`` is low.

The reserved bits [254:236] of a received packet are not stored; the reorder buffer keeps the error flag in
bit 255 of its data.

``dem_ready`` is low while the core is in reset, while no configuration with ``cfg_valid`` set is applied,
while a parity change waits, and while the demand queue is full.

Shared resources
~~~~~~~~~~~~~~~~

The tag and data memories take one grant a cycle, which serves both: the tag memory in the grant cycle and
the data memories in the next. A demand is granted over an arrival. Arrivals from different links are
granted round-robin among those whose set has a free way. An arrival and a demand of the same set and tag in
one cycle: the demand is granted first, misses, and is retried after the arrival. A demand and an arrival in
adjacent cycles give the same outcome as in either order, because the retry counts an arrival granted in the
compare cycle.

Latency
~~~~~~~

The receive hit latency, from the demand handshake (cycle 0) to the first beat on ``sp_out`` with
``sp_out_ready`` high, is at most 8 cycles. Sustained hits are answered at one demand every two cycles.

Sweeps and parity
-----------------

Sweeps are checkerboard sweeps: one sweep sends the 32 sites of one parity of each face. A node sends sweep
k+1 only after it has sent all of sweep k, and demands a halo of sweep k+1 only after all demands of sweep k.
Full sweeps of 64 sites a face are not supported. Under these rules no set is ever asked to hold more than
four packets of one sweep, and the exchange cannot deadlock.

Software writes the sweep parity only between sweeps. Software lets the next sweep start once STATUS shows the
new parity waiting or applied, and successive sweeps carry opposite parities. When a new value arrives in the
core, ``sp_in_ready`` stops taking beat 0 of a new spinor and ``dem_ready`` goes low; beat 1 of a spinor
already begun is still taken. The value is applied once the transmit pipeline is empty (input queue,
projection, multipliers and framing up to the last staging row) and no demand is outstanding, and both ports
reopen in the same cycle, four cycles after the last staging row was written. A demand is outstanding until
beat 1 of its answer has been taken. A copy whose parity equals the applied one changes nothing. STATUS reads
back the applied value and whether a change waits.

Registers
---------

The APB registers are on ``apb_clk``. Reads and writes of APB-domain registers end without wait states. A
transfer that starts within two ``apb_clk`` cycles of the end of an APB reset may end with up to two wait
states. Reads of core-domain registers, configuration writes that arrive while a configuration copy is in
flight and a load restart written while the one before it is in flight end with wait states. An unmapped
address ends with ``apb_pslverr`` high and ``apb_prdata`` zero, and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 36 12 26

   * - Address
     - Name
     - Fields
     - Access
     - Reset
   * - 0x000
     - CTRL
     - [0] cfg_valid, [8] sweep_parity
     - RW
     - 0 at APB reset
   * - 0x004
     - FACE_EN
     - [7:0] face n enabled
     - RW
     - 0xFF at APB reset
   * - 0x008
     - CREDIT_LIMIT
     - [4n+3:4n] limit of transmit link n
     - RW
     - 0x22222222 at APB reset
   * - 0x00C
     - LOAD_CTRL
     - [0] write 1 to restart the load stream; reads 0
     - W
     -
   * - 0x010
     - STATUS
     - [0] configured, [1] parity change waits, [2] applied parity, [3] load complete, [10:8] load beat,
       the next beat to be taken (0 while a word waits for its write), [23:16] load address
     - RO, core
     - 0 at core reset
   * - 0x040 + 4n
     - TX_PACKETS n
     - [15:0] packets started on transmit link n
     - RO, core
     - 0 at core reset
   * - 0x060 + 4n
     - RX_PACKETS n
     - [15:0] packets moved into the reorder buffer from receive link n
     - RO, core
     - 0 at core reset
   * - 0x080
     - DROPPED
     - [15:0] spinors of disabled faces
     - RO, core
     - 0 at core reset
   * - 0x084
     - FACE_ERRORS
     - [15:0] packets with a wrong face field
     - RO, core
     - 0 at core reset
   * - 0x088
     - MISSES
     - [15:0] demands whose first lookup missed
     - RO, core
     - 0 at core reset

Counters are 16 bits and wrap, and an event shows in its counter two cycles after it happens. Unused bits
read as zero. An address whose bits [1:0] are not zero is unmapped. A write to STATUS or a counter ends with
``apb_pslverr`` high and has no effect. Writing 0 to LOAD_CTRL does nothing.

A read or write of an APB-domain register takes two ``apb_clk`` cycles (setup and access). A read of a core
register takes five, that is three wait states. A configuration write is applied in the core about 8 ns
later. Its copy starts in the write's access cycle, so a further configuration write whose setup cycle
follows directly ends with wait states (two in this design) until the copy has been acknowledged.

Configuration copy
~~~~~~~~~~~~~~~~~~

The configuration is CTRL, FACE_EN and CREDIT_LIMIT. The APB side sends a copy of it to the core after every
write to one of them, and again after the end of a reset of either domain. The core applies a copy whose
cfg_valid is 1 in full (the parity by the rule above). A copy whose cfg_valid is 0 only clears the core's
configured flag: the core keeps its other values and holds ``sp_in_ready``, ``dem_ready`` and ``ld_ready``
low.

Load restart
~~~~~~~~~~~~

Writing 1 to LOAD_CTRL[0] clears the core's load beat and address counters, so the next beat taken is beat 0
of address 0. The write ends without wait states. A restart written directly after another ends with one wait
state, because the request toggle waits for the acknowledge of the one before.

We call e1 the ``apb_clk`` edge at which the write toggles the restart request and ``apb_pready`` rises.
Without wait states it is the edge that ends the setup cycle. The write ends at the next edge, e1 + 5 ns. The
request crosses to ``core_clk`` through a two-flop synchroniser. T is the ``core_clk`` period and d the delay
from the request register to the first flop of the synchroniser, setup included, which the constraints bound
to one period of ``core_clk``. The first ``core_clk`` edge at least d after e1 takes the new level, and an
earlier edge after e1 may take it too, so the edge c0 at which the first flop holds the new level lies after
e1 and no later than e1 + d + T. From c0 the core counts whole cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - e1
     - The restart request toggles and ``apb_pready`` rises (``apb_clk``).
   * - c0
     - The first synchroniser flop holds the new level.
   * - c0 + T
     - The second flop holds it, so the request differs from the acknowledge.
   * - c0 + 2T
     - The restart pulse (``load_restart``) is registered high for one cycle and the acknowledge toggles.
   * - c0 + 3T
     - The beat and address counters are cleared and ``ld_ready`` is registered low.
   * - c0 + 4T
     - ``ld_ready`` is registered high again if the core is configured.
   * - c0 + 5T
     - The earliest handshake of beat 0 of address 0.

The counters are therefore clear from an edge between e1 + 3T and e1 + 4T + d. With d at its bound of one
period, 4T + d is 5T:

- at 1.125 GHz, 4 x 888.889 ps + 888.889 ps = 4.44 ns after e1, at least 0.56 ns before the write ends;
- at 1.25 GHz, 4 x 800 ps + 800 ps = 4.00 ns after e1, at least 1.00 ns before the write ends.

The clear comes before the end of the write while 5T is less than 5 ns, that is for ``core_clk`` above
1 GHz, so in both grades. At a slower ``core_clk`` the rule below holds with the end of the write replaced by
e1 + 4T + d.

``ld_ready`` is not held low for the write. It is low only in the cycle after the clear and otherwise follows
its usual rule, so beats are taken while the write is open. Around the clear:

- Beats accepted up to the edge c0 + 2T continue the old word and address.
- At the edge c0 + 3T the partly assembled word and a beat accepted at that edge are discarded. A word still
  waiting for its write is written at its old address if no fetch is pending in that cycle, and is discarded
  otherwise.
- Beats accepted from the edge c0 + 5T on are written from beat 0 of address 0.

The edge c0 + 5T is more than 5T after e1 (4.44 ns, or 4.00 ns at 1.25 GHz) and can still come before the
write ends. A beat accepted while the write is open therefore continues the old word, which may still be
written at its old address, is discarded, or is written as beat 0 of address 0, depending on where the
crossing falls. The load source must keep ``ld_valid`` low from the start of the write's setup cycle until
the write ends. It may offer beat 0 of address 0 from the first ``core_clk`` edge after the write ends, and
that beat's handshake then comes after the clear.

Load complete
~~~~~~~~~~~~~

STATUS[3] tells software whether the configuration load since the last load restart or core reset has
finished. The flag belongs to the ECO level, release 1.4, to the speed grade, to the square derivative and to
the power-recovered level. Release 1.3's layout reads it as zero.

The flag is set at the edge that ends the cycle in which the link store writes the load word of address 255,
which is the edge at which the load address steps from 255 to 0. A word of address 255 that is assembled but
waits behind a fetch does not set it, and its write does. The flag stays set when the stream goes on and
writes address 0 again, so every configuration load must start with a load restart or a core reset, and the
flag tells whether the load since the last of these has finished.

The flag is cleared at the edge at which a load restart clears the beat and address counters (c0 + 3T above),
and by a core reset. An APB reset alone leaves it as it is. When that clear and the write of address 255 fall
in one cycle, that is a word of address 255 still waiting at the clear and written at its old address because
no fetch is pending, the clear wins. The word is written and the flag reads 0, because the restart begins a
new load.

The flag is registered beside the load address and reaches STATUS with the same delay, so a STATUS read
returns both from the same cycle. A read that shows a load address of 0 with the flag set follows a finished
load. Core register reads return zero until the core side of the handshakes has left its reset (see Resets),
so a read that shows the flag cleared by a core reset must start after that.

Resets
------

No port accepts a transfer while the logic behind it is in reset, and each reset is held for at least four
cycles of its own clock. Each reset acts from the third edge of its clock after its port falls and ends at
the third edge after the port rises.

Core reset alone
   The core reset is a link reset: the link layer and the far ends of all eight links are reset with it,
   and so is the stencil engine's west interface, which discards a partial spinor and any outstanding demand
   and restarts with beat 0. The load source is idle. During the reset ``tx_valid`` and ``rx_credit`` are
   low and words on ``rx_data`` are ignored. It clears the datapath, queues, buffers, the reorder buffer's
   valid flags, the credit counts and the counters, and leaves the APB registers as they are. The core is
   then not configured until the APB side's copy arrives, which it sends when it sees the core leave reset.
   The deframers give their initial credits once their own reset has ended. The link store keeps its words.

APB reset alone
   The APB registers return to their reset values. The core sees the APB domain in reset through a
   synchroniser and clears its configured flag at the third ``core_clk`` edge after its retimed reset (the
   second ``apb_clk`` edge after ``apb_rst_n`` falls), and the west ports and the load stream close one edge
   later. It keeps its other applied values, and traffic in flight continues. After the reset a copy with
   cfg_valid = 0 is sent, and the ports stay closed until software has written the registers again and set
   cfg_valid. A configuration or LOAD_CTRL write whose ``apb_pready`` has risen takes effect even if
   an APB reset then cuts its access cycle, with ``core_clk`` at 400 MHz or faster.

A read of a core register that is still waiting when the APB side sees a reset of either domain ends with a
read value of zero; one whose value has already crossed ends with that value.

The core side of the handshakes is held in reset for 24 ``core_clk`` cycles after the core reset ends, which
is longer than an ``apb_clk`` period. A core reset of a few cycles is therefore always seen by the APB side,
which then sends the configuration again. The copy starts three ``apb_clk`` cycles after both domains are out
of reset.

Speed grade
-----------

The speed grade ``hxe-1g25`` of release 1.5 runs ``core_clk`` at 1.25 GHz (800 ps), the word clock of
20 Gb/s lanes. It implements release 1.4's function in release 1.3's die and pins, so its ports, registers
and rules are those above, STATUS[3] included. These stay as they are:

- the port budgets in picoseconds (320 ps on the west edge, 400 ps on the east edge, 480 ps on the load
  stream, 2.5 ns on APB), counted from the mean clock arrival at the port registers;
- ``apb_clk`` at 200 MHz, and scan shift with both clocks at 100 MHz;
- every figure in cycles and its bound: 3 cycles a half-spinor at K = 6, transmit latency at most 17 cycles
  and receive hit latency at most 8 cycles.

The crossings between the clocks are bounded to one ``core_clk`` period, and so is the route from each reset
port to its synchroniser: 888.889 ps at 1.125 GHz and 800 ps in the grade. The load restart's bound is
derived for both grades under Load restart.

The testbench measures its figures in cycles, at the clock of the level that it runs on. In time they come
to:

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - 1.125 GHz
     - 1.25 GHz
   * - pre-multiply interval at K = 6
     - 3
     - 2.67 ns
     - 2.40 ns
   * - transmit latency, bound
     - 17
     - 15.11 ns
     - 13.60 ns
   * - transmit latency of the design at K = 6
     - 12
     - 10.67 ns
     - 9.60 ns
   * - receive hit latency, bound
     - 8
     - 7.11 ns
     - 6.40 ns
   * - receive hit latency of the design
     - 5
     - 4.44 ns
     - 4.00 ns

The bench measured 3, 12 and 5 cycles at both clocks, in release 1.4's run signoff-12 and in the grade's run
grade-signoff-1.

Square derivative
-----------------

The square derivative ``hxe-square`` of release 1.6 implements release 1.4's function at 1.125 GHz in a square
die, for another slot in the node ASIC. Nothing at its ports changes but their places. Its ports, directions
and edges, the timing budgets, the protocols and the registers are those given above for the ECO level,
STATUS[3] included, and the pins on each edge keep the same order. The clocks, the 888.889 ps bound on the
crossings and reset ports, and the latency and throughput bounds in cycles are release 1.4's as well.

Power-recovered level
---------------------

The power-recovered level ``hxe-lp`` of release 1.7 implements release 1.4's function at 1.125 GHz in release
1.3's die, on release 1.3's pins in release 1.3's order, with clock gates added inside the block. Nothing at
its ports changes in any cycle against release 1.4, the cycles of either reset and those after it included.
Its ports, edges, timing budgets, protocols and registers are those given above for the ECO level, STATUS[3]
included. The clocks, the 888.889 ps bound on the crossings and reset ports, and the latency and throughput
bounds in cycles are release 1.4's as well.
