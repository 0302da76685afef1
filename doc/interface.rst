Interface
=========

This chapter specifies what is seen at the ports and registers of
`sanderling_attn` and `attn_tile`, fully enough to verify either level from it.
Numbers given here are the only copy of each rule. Bit ranges are inclusive,
bit 0 is the least significant, and every value is two's complement unless
it is called a magnitude.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - format
     - layout
     - value
   * - int4
     - 4 bits, two's complement
     - -8 to 7
   * - BF16 scale
     - sign [15], exponent [14:7], mantissa [6:0]
     - exponent 0 is zero, whatever the mantissa and sign;
       otherwise (-1)^s x (128 + m) x 2^(e - 134). Exponent 255 is an ordinary
       exponent (no infinity or NaN)
   * - E4M3 value or probability
     - sign [7], exponent [6:3], mantissa [2:0]
     - m' x 2^(e' - 10), with m' = 8 + m and e' = e when e > 0, and
       m' = m and e' = 1 when e = 0. All 256 codes are finite
       (S.1111.111 is 480 in magnitude, not NaN)
   * - value scale
     - 5 bits, two's complement
     - factor 2^k, k from -16 to 15
   * - score
     - 16 bits, signed Q8.8
     - -128 to 127.99609375
   * - accumulator, row sum
     - 32 bits, signed, 14 fraction bits
     - saturating at -2^31 and 2^31 - 1

Arithmetic
----------

The reference model implements these rules bit for bit, and both benches
check against them.

Dot product
~~~~~~~~~~~

For query q and key k of one token, dot = sum over d = 0..63 of q[d] x k[d],
exact, in 14 bits (-3584 to 4096). It is formed as four partial sums of 16
products, one per quarter.

Score
~~~~~

With query scale (sq, eq, mq), key scale (sk, ek, mk), and
ma = 128 + mq (0 when eq = 0), mb = 128 + mk (0 when ek = 0):

* X = abs(dot) x ma x mb, a magnitude below 2^28;
* E = eq + ek - 260;
* the sign is sq xor sk xor (dot < 0);
* if E >= 0 the magnitude is X x 2^E;
* if E < 0 the magnitude is X / 2^-E rounded to nearest, ties to even
  (0 when -E > 29);
* the score is the signed magnitude saturated to the Q8.8 range: a positive
  magnitude above 32767 gives 32767, a negative one above 32768 gives -32768.
  A magnitude of 0 gives 0 whatever the sign.

The software folds log2(e)/8 into the query scale (1/sqrt(64) and the change
of base), so the score is already in the log2 domain.

Keys whose token index is at or above the context length L are masked: they
take no part in the maximum and their probability is 0.

Running maximum
~~~~~~~~~~~~~~~

The maximum is an integer. For each key block b, bm is the largest unmasked
score of the block and Mb = ceil(bm / 256), from -128 to 128. Every block has
at least one unmasked score. At the end of the first block of a pass,
M = Mb and the shift is 0. At the end of each later block,
M' = max(M, Mb) and the shift is min(M' - M, 31).

Probability
~~~~~~~~~~~

For an unmasked score s of block b and the running maximum M at the end of
block b (M' for a later block):

* d = s - 256 x M, a Q9.8 value at most 0;
* i = floor(d / 256) and f6 = bits [7:2] of d (the top six fraction bits);
* T = TABLE[f6], where TABLE[j] = round(8 x 2^(j/64)), an integer from 8 to
  16 (no entry is a tie);
* e = i + 7;
* if e >= 1 the probability code is 8e + T - 8, an E4M3 code with sign 0;
  T = 16 carries into the exponent;
* if e <= 0 the code is T >> (1 - e) (a truncated subnormal), and 0 when
  1 - e >= 5.

The largest code is 0x38 (1.0). A masked token has code 0.

PV product and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a probability p (m'p, e'p), a value v (sign sv, m'v, e'v) of dimension d
and the active scale k of dimension d:

* K = e'p + e'v + k - 6, from -20 to 31;
* the magnitude is (m'p x m'v) x 2^K, truncated toward zero when K < 0, and
  limited to 2^32 - 1;
* the addend is the magnitude, negated when sv = 1.

The row sum's addend for a token is m'p x 2^(e'p + 4), which is exact.

An accumulator is updated once per token. Its new value is the sum of the
addend and

* 0 at the first token of the pass's first value block,
* the old value shifted right arithmetically by the block's shift at the
  first token of any later block,
* the old value otherwise,

saturated to 32 bits. The saturation flag of an accumulator is set by an
update that saturates and stays set to the end of the pass. The first update
of a pass clears it before that update's own result is applied.

The unnormalized output is acc[d] / 2^14 and the row sum is sum / 2^14. Their
ratio is the attention output; the running maximum cancels in it.

Stream input
------------

Beat
~~~~

One beat is accepted in each cycle with `kv_valid` and `kv_ready` both high.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - `kv_key`
     - 64
     - lane l at [4l+3:4l]: an int4 key value, or a query value on a QLOAD beat
   * - `kv_value`
     - 128
     - lane l at [8l+7:8l]: an E4M3 value
   * - `kv_side`
     - 64
     - sideband, [1:0] is the beat kind

.. list-table:: Beat kinds
   :header-rows: 1

   * - kind
     - code
     - sideband
   * - KEY
     - 0
     - [17:2] key scale (BF16, read on quarter 0 only); [22:18] value scale
       (read on every beat of an even key block)
   * - CONFIG
     - 1
     - [15:8] head; [31:16] context length L; [47:32] block count B
   * - QLOAD
     - 2
     - [17:2] query scale (BF16, read on quarter 0 only); [21:18] slot;
       [23:22] quarter
   * - TAIL
     - 3
     - none

Sideband bits not listed are ignored, as are the key and value lanes of a
CONFIG beat and the key lanes of a TAIL beat.

Pass and series
~~~~~~~~~~~~~~~

A token's 64 dimensions take four beats, its quarters 0 to 3. Lane l of
quarter q carries dimension 16q + l. A block is 16 tokens, so 64 beats, and
beat n of a block (n = 4 x token + quarter) is its n-th beat. A pass is

#. one CONFIG beat, with B = ceil(L / 16) and L from 1 to 65535;
#. 64 QLOAD beats, beat n holding quarter n mod 4 of query slot n / 4 and, on
   quarter 0, that slot's query scale;
#. B key blocks.

Slot s loads tile s for s < `TILES`; slots from `TILES` to 15 are accepted
and discarded. Key token j of block b is in range when 16b + j < L.

Values run one block behind keys. Beat n of key block b >= 1 carries beat n
of value block b - 1 on `kv_value`. Key block 0 carries no values. The QLOAD
beats of a pass carry the last value block of the previous pass of the same
series, and a series ends with a TAIL block of 64 beats that carries the last
value block of its last pass. On the first pass of a series the QLOAD value
lanes are ignored.

Value group g is value tokens 32g to 32g + 31. Beat n of key block 2g carries
the value scale of dimension n of group g, one block ahead of the group's
first value. Odd key blocks carry no value scales.

A 4,096-token pass (L = 4096, B = 256) is 1 + 64 + 16,384 = 16,449 beats.

Decode
~~~~~~

Beats are decoded in order. The decoder expects, in turn, a CONFIG, 64 QLOAD
beats, B x 64 KEY beats, and then either a CONFIG (the next pass of the
series) or a TAIL block (64 beats), after which the series has ended.

.. list-table:: Decode outcomes
   :header-rows: 1

   * - case
     - outcome
   * - beat of a kind that is not expected (a KEY or QLOAD beat before any
       CONFIG, a CONFIG in mid-pass, a TAIL in mid-pass, a KEY beat in the
       QLOAD section, a QLOAD beat among keys, any beat but TAIL inside a TAIL
       block)
     - accepted and discarded; one `seq_error` pulse; the pass state does not
       change
   * - QLOAD beat whose slot or quarter differs from its position
     - used at its position, as if the fields were right; one `seq_error` pulse
   * - CONFIG with L = 0, or with B not equal to ceil(L / 16)
     - accepted and discarded; one `seq_error` pulse; the decoder still expects
       a CONFIG (or a TAIL where one would end the series)
   * - TAIL beat where no series is open
     - accepted and discarded; one `seq_error` pulse

A discarded beat carries nothing into the engine: its values, scales and
queries are not used.

Stalls
~~~~~~

`kv_ready` is low from the fourth cycle of a reset until it rises after
reset (section Reset), and otherwise falls only when the two-entry input
buffer is full, which happens when the decoder holds a beat back. It
holds a beat back in three cases:

* no series is open and `seq_enable` is low: `seq_enable` is sampled only when
  a series would start, and a series that has started runs through its TAIL;
* the beat is the first beat of a pass's last value block (QLOAD beat 0 of
  the next pass, or TAIL beat 0) and the result banks of the pass before it
  are still being read, that is until the last result beat of that pass has
  been written into the output FIFO. The banks of a pass are captured at its
  last value, so at most one pass waits to be read, and up to 16 beats of
  it can still wait in the FIFO for the sink when the hold ends;
* the engine is in reset.

Result link
-----------

A result beat is transferred in each cycle with `res_valid` and `res_ready`
both high. The results of a pass leave tile by tile, tile 0 first, 17 beats a
tile, so 17 x `TILES` beats a pass (272 at 16 tiles). `res_last` is high on the
last beat of each pass.

.. list-table:: Result beat k of a tile
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0 to 15
     - [32i+31:32i], i = 0..3
     - accumulator of dimension 4k + i
   * - 16
     - [31:0]
     - row sum
   * -
     - [47:32]
     - running maximum M of the pass's last block, sign-extended
   * -
     - [51:48]
     - query index (the tile number, from the unload sequencer)
   * -
     - [59:52]
     - head of the pass (from the unload sequencer)
   * -
     - [60]
     - row sum saturation flag
   * -
     - [61]
     - pass error flag (section Pass error flag); 0 in release 1.4
   * -
     - [63:62]
     - 0
   * -
     - [127:64]
     - saturation flag of dimension d at bit 64 + d

The head and query index are taken from the unload sequencer, which copies
the head when the pass's banks are captured and holds it until the pass's last
result beat has been read from the tiles. A pass's results therefore carry
its own head whatever the sink does and however short the passes are.

Pass error flag
~~~~~~~~~~~~~~~

From release 1.5, bit 61 of beat 16 is high on every tile of a pass when at
least one `seq_error` pulse belongs to that pass, and it is equal on every
tile's beat 16 of the pass. The tiles give 0 in that bit, and the unload
sequencer sets it with the head. A release 1.4 part gives 0 on every pass.

A pulse belongs to the pass whose result banks are captured next after the
beat that gave it, and the pulse of the capturing beat counts in. The banks of
a pass are captured at its last value beat, which is QLOAD beat 63 of the next
pass of its series or TAIL beat 63 when it is the last pass. The first pass of
a series captures nothing at the end of its own QLOAD section, because that
section carries no value block. A reset drops the pulses whose pass is not yet
captured, and clears the flag that the unload sequencer holds.

.. list-table:: Pass of a `seq_error` pulse
   :header-rows: 1

   * - rejected or mislabelled beat
     - flag that it sets
   * - any beat rejected before the first CONFIG, or between series
     - first pass of the next series
   * - CONFIG rejected (L = 0, or B wrong) where no series is open
     - first pass of the series that follows
   * - beat rejected after a pass's last key beat, before the next CONFIG or
       TAIL is taken (a rejected CONFIG and the QLOAD beats after it)
     - that pass
   * - mislabelled QLOAD beat of the first pass of a series
     - that pass
   * - mislabelled QLOAD beat of a later pass, beats 0 and 63 included
     - the pass before it, whose last value block the beat carries
   * - beat rejected in a pass's key section, up to its last key beat
     - that pass
   * - beat rejected inside a TAIL block
     - last pass of the series
   * - beat rejected after TAIL beat 63
     - first pass of the next series

Note that a mislabelled QLOAD beat of a later pass does not set the flag of
the pass whose query it loads. A driver that must know whether a pass's own
query section was clean reads the flag of the pass before it as well.
Pulses after the last series of a stream wait for the first pass of the
next series, however late it comes. Back-to-back passes with L = 1 each count
the pulses up to their own capture.
While `seq_enable` holds a series back, its beats wait in the input buffer
and give no pulse, so pulses from before the hold go to the first pass of the
held series. The flag of a pass is held from its capture until its last
result beat has left the unload sequencer, in the same way as its head.

Once `res_valid` is high it stays high, with the beat unchanged, until the
beat is transferred (outside a reset). The output FIFO has 16 entries. Reads
of the banks are issued only with a credit, so a full FIFO only pauses the
reads, and no beat is lost or repeated.

Sequencer
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - behaviour
   * - `seq_enable`
     - in
     - sampled only when no series is open; high lets the next beat start a
       series. It is registered in the west strip before the decoder reads
       it, so a change governs the series whose first beat is offered 8 or
       more cycles later
   * - `seq_busy`
     - out
     - high while the engine holds any accepted beat, pass or unread result;
       it rises at most 6 cycles after the first beat of a series is accepted
       and falls at most 6 cycles after the last result beat of the series is
       accepted by the sink. For a beat that is rejected where no series is
       open and is not held, `seq_busy` is free
   * - `seq_done`
     - out
     - one-cycle pulse per pass, 2 to 6 cycles after the pass's last result
       beat is accepted by the sink
   * - `seq_error`
     - out
     - one-cycle pulse per rejected or mislabelled beat (decode outcomes above),
       in the order of the beats, at most 12 cycles after the beat is
       accepted; a beat that the decoder holds, or that waits behind a held
       beat (section Stalls), gives its pulse only after the hold ends, up to
       a pass's unload later (this exception was missing from release 1.4's
       text; the engine bench checks the 12 cycles on beats that are not
       held)

The outputs are registered in the west strip and are low from the second
cycle of a reset (section Reset), so a pulse from before the reset can still
appear in its first cycle.

While `seq_enable` holds a series back, the first beats of the series wait in
the input buffer, which accepts up to two of them. These are accepted beats,
so `seq_busy` rises at most 6 cycles after the first of them is accepted,
although the series has not yet started, and falls as for any other series.
With no beat accepted, `seq_busy` stays low whatever `seq_enable` is. A
sequencer therefore learns from `seq_busy` that the engine holds beats, not
that a held series has started.

Reset
-----

`rst_n` is synchronous and active low. Cycle 1 of a reset is the first cycle
in which `rst_n` is low, so the clock edge at its end is the first to sample
it. The top carries it through four register stages to every region (west
strip, centre and both sides, every tile), so every region enters and leaves
reset in the same cycle, four cycles after the port, and is in reset from
cycle 5. The minimum reset is one cycle of `rst_n` low. The pipeline passes
a one-cycle low intact to every region, and each region clears all of its
control state in that cycle. After reset

* `kv_ready`, `res_valid`, `seq_busy`, `seq_done` and `seq_error` are low,
* no series is open, and the value delay, broadcast stages, result banks
  queue and FIFO are empty,
* `kv_ready` rises 5 to 7 cycles after the last cycle in which `rst_n` is
  low.

In the first three cycles of a reset, while it travels to the regions,
`kv_ready` and `res_valid` can still be high, and they are low from the
fourth. Beats accepted in cycles 1 to 3 are lost, as is everything in
flight, and result beats transferred in those cycles carry no defined data.
This holds for the reset at power-up too, when the registers start in any
state. A beat offered in the first cycle with `kv_ready` high is accepted and
used.

Datapath registers without a reset (values, scores, accumulators, banks)
reach no control output before they are written.

Modes and clock
---------------

There is one clock, `clk`. In `func` it runs at 937.5 ps with `scan_en` low.
In `shift` it runs at 10 ns with `scan_en` high, and the chains shift. Every
flop is a scan flop. ASAP7 scan flops have only QN, so each chain inverts at
every flop, and a flushed pattern emerges inverted when the chain has an odd
number of flops.

.. list-table:: Scan ports
   :header-rows: 1

   * - level
     - ports
   * - `sanderling_attn`
     - `scan_en`, `scan_in[7:0]`, `scan_out[7:0]`
   * - `attn_tile`
     - `scan_en`, `scan_in[3:0]`, `scan_out[3:0]`

In the RTL the scan outputs are driven low; the chains are stitched in the
layout.

Tile interface
--------------

Every tile input goes straight to a flop, and every tile output comes from
one. The top presents the fields of a stream beat to the tiles in three
groups, each delayed by a fixed number of cycles from the key group of the
same beat:

.. list-table::
   :header-rows: 1

   * - group
     - delay
     - ports
   * - key (K)
     - 0
     - `bc_valid`, `bc_kind[1:0]`, `bc_key[63:0]`, `bc_scale[15:0]`,
       `bc_vscale[4:0]`, `bc_ktok[3:0]`, `bc_kq[1:0]`, `bc_khalf`,
       `bc_krange`, `bc_kfirst`, `bc_kscl`, `bc_qsel`
   * - tap (T)
     - 12
     - `bc_tvalid`, `bc_ttok[3:0]`, `bc_tq[1:0]`, `bc_thalf`
   * - value (V)
     - 15
     - `bc_vvalid`, `bc_value[127:0]`, `bc_vtok[3:0]`, `bc_vq[1:0]`,
       `bc_vpfirst`, `bc_vplast`, `bc_vgroup`

The value delay D is 15 cycles and the tap runs P = 3 cycles ahead of the
value. The top's value delay is free-running, so these offsets hold under any
stall pattern of the stream.

.. list-table:: Tile inputs
   :header-rows: 1

   * - port
     - meaning
   * - `bc_valid`, `bc_kind`
     - a beat of this kind is present (KEY 0, QLOAD 2; the tile ignores other
       kinds)
   * - `bc_key`
     - key lanes, or query lanes on QLOAD
   * - `bc_scale`
     - key scale (KEY) or query scale (QLOAD), used on quarter 0
   * - `bc_vscale`
     - value scale, shifted into the pending set when `bc_kscl` is high
   * - `bc_ktok`, `bc_kq`
     - token within the block (or query slot on QLOAD, unused) and quarter
   * - `bc_khalf`
     - score buffer half of the key block (block index mod 2)
   * - `bc_krange`
     - the key token is in range
   * - `bc_kfirst`
     - the key block is the first of its pass
   * - `bc_kscl`
     - the beat carries a value scale (even key block)
   * - `bc_qsel`
     - the QLOAD beat is for this tile (one bit per tile)
   * - `bc_tvalid`, `bc_ttok`, `bc_tq`, `bc_thalf`
     - tap of a value beat: token, quarter and score buffer half of its block
   * - `bc_vvalid`, `bc_value`
     - value beat and its 16 E4M3 lanes
   * - `bc_vtok`, `bc_vq`
     - token within the value block and quarter
   * - `bc_vpfirst`, `bc_vplast`
     - the value block is the first, or the last, of its pass
   * - `bc_vgroup`
     - the value block is even, so its token 0 quarter 0 starts a scale group
   * - `bc_usel`
     - unload select for this tile (one bit per tile)
   * - `bc_ubeat[4:0]`
     - result beat to read, 0 to 16 (17 to 31 read beat 16)

.. list-table:: Tile registers
   :header-rows: 1

   * - register
     - written
     - read
   * - query, 64 x int4, and query scale
     - QLOAD beat with `bc_qsel`, quarter q writes dimensions 16q to 16q + 15;
       the scale on quarter 0
     - by each KEY beat, in the cycle after the beat enters the tile, and never
       later
   * - scale product (sign, exponent sum, 16-bit mantissa product)
     - on quarter 0 of each key, from the query scale and the key scale
     - travels with that key's dot product
   * - score buffer, 2 halves x 16 x (score bits [15:2], mask); bits [1:0]
       never reach a probability
     - at each key's quarter 3, half `bc_khalf`, entry `bc_ktok`
     - by the tap of each token's quarter 0
   * - key-side maximum and shift
     - at the end of each key block
     - copied to the value side at the tap of the block's first value token
   * - value-side maximum and shift
     - at the tap of token 0, quarter 0 of each value block
     - probabilities of the block; the shift at the block's first update
   * - pending value scales, 64 x 5
     - shift register, one entry per KEY beat with `bc_kscl`; after 64 beats
       entry n holds dimension n
     - copied to the active set at token 0, quarter 0 of a value block with
       `bc_vgroup`
   * - active value scales, 64 x 5
     - as above
     - lane l of quarter q reads dimension 16q + l
   * - accumulators, 65 x 32, and saturation flags
     - row q (dimensions 16q to 16q + 15) at each value beat of quarter q; the
       row sum at quarter 0
     - result bank
   * - result bank, 65 x 32, maximum, 65 flags
     - each row as its last update of a pass is written (token 15 of the
       block with `bc_vplast`)
     - by unload reads

The tile's timing contract, with the key group of a beat presented in cycle c:

* a KEY beat's query register read happens in cycle c + 1;
* the maximum and shift of a key block whose last beat is presented in cycle c
  are ready for a tap presented in cycle c + 13 (the earliest tap of the next
  block's first value);
* a tap reads its score buffer entry within 3 cycles of being presented; the
  same entry of the same half is written again by the key two blocks later,
  at least 64 beats after the key that this value rides on, so the reuse of a
  half leaves a margin of about 60 cycles at D = 15;
* the result bank holds the pass's final values from 6 cycles after the pass's
  last value beat is presented;
* an unload request presented in cycle c returns its beat on `ul_data` in cycle
  c + 2; `ul_data` is 0 in every cycle whose request did not select the tile,
  so the top ORs the tiles' outputs;
* an unload read that meets the capture of the same row in the same cycle
  returns the older contents; the top never issues one (see Stalls).

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - value delay D
     - 15 cycles
     - the tap (D - 3 = 12 cycles after the key) must come after the key
       side's maximum (at most 12 cycles after the block's last key beat),
       which bounds D from below; the pending value scales of the next group
       start to load 64 beats after the value beat that swaps them in, which
       bounds D from above at 64. The score buffer is rewritten entry by entry
       two blocks later and adds no tighter bound
   * - broadcast latency
     - 2 cycles from the centre source register to the tile input register,
       for every tile
     - one channel stage halfway along each side; near tiles get an equal
       stage at the centre
   * - round trip R
     - 6 cycles from the unload request's source register to the FIFO write
     - source, side stage, tile input, tile output, return stage, centre merge
   * - output FIFO
     - 16 entries
     - at least R, so reads stream at one beat a cycle with a ready sink
   * - reset depth
     - 4 stages to every region
     - west strip, centre, side stage, tile input (the top's own logic uses
       copies at the same depth)
   * - tile clock insertion delay
     - 187 to 236 ps at SS, 140 to 176 ps at TT, 113 to 142 ps at FF, from
       the clock pin to the earliest and latest register
     - read from the routed tile's Liberty views; the top clocks its
       tile-facing registers that much later

Throughput
----------

The decoder takes one beat a cycle. `pass_cycles` is the number of cycles
between the accepted CONFIG beats of the second and third of a series of
4,096-token passes, with the source always valid and the sink always ready.
It is 16,449 when nothing stalls, against a goal of at most 16,500.
