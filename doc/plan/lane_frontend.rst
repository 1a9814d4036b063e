Lane front end
==============

The front end of ``rrx_lane`` turns the 40 MS/s complex samples into one 3-bit soft symbol per channel symbol for the Viterbi decoder. An NCO and mixer move the lander's nominal offset to zero, a 12-tap polyphase filter matches the rectangular symbol and decimates by 4 to 10 MS/s, a cubic Farrow interpolator under a Gardner loop produces two interpolants per symbol, and a Costas loop steers the NCO onto the carrier. The bit-accurate reference is ``model/lane_frontend.py``, and every constant below is also a constant or a function there.

.. list-table:: Rates
   :header-rows: 1

   * - point
     - rate
     - core cycles apart (average, least)
   * - input sample, mixer
     - 40 MS/s
     - 2.94, 2
   * - filter output (one per four samples)
     - 10 MS/s
     - 11.75, 8
   * - interpolant (mid or on-time)
     - 8.19 MHz
     - 14.3, 8
   * - soft symbol
     - 4.096 Msym/s
     - 28.7, 16

A symbol lasts 9.77 input samples and 2.44 filter outputs. Each interpolant needs a filter output of its own, so two soft symbols are always at least two outputs (16 cycles) apart, as the decoder requires.

NCO and mixer
-------------

The NCO phase ``theta`` is 32 bits. For every accepted sample it advances by the nominal word of word 0 plus the signed 24-bit frequency offset that the Costas loop owns, modulo 2^32. One step is 40 MHz / 2^32 = 0.0093 Hz, and the offset reaches +-78 kHz, well past the +-10 kHz of Doppler.

The sine table holds a quarter wave of 64 magnitudes, ``T[i] = round(31 sin((i + 0.5) pi / 128))``, addressed by the top 8 phase bits. The half-step offset makes every quadrant a mirror or a negation of the first. The sine of ``theta`` uses phase ``theta[31:24]`` and the cosine ``theta[31:24] + 64``. Eight phase bits and 5-bit magnitudes put the spurs near -34 dBc, far below the noise that the loops work in.

The mixer drops the three LSBs of each sample, which carry nothing against 67 LSB of noise per axis (the quantization noise grows the noise by 0.1%). With ``i = smp_i >> 3`` and ``q = smp_q >> 3`` (7 bits) it multiplies by ``exp(-j theta)``:

- ``zI = (i cos + q sin + 32) >> 6``
- ``zQ = (q cos - i sin + 32) >> 6``

The products are at most 64 x 31 in magnitude (12 bits), and ``z`` fits 7 bits. The rounding constant is kept because a truncation bias of half an LSB would be 4% of the wanted signal, which is only 5.8 LSB of ``z``. Samples come at least two cycles apart, so two 7 x 6 multipliers do the four products, the cosine pair in the first cycle after the sample and the sine pair in the second.

Matched filter
--------------

The filter computes one output for each group of four samples,

``y[n] = sum over k = 0..11 of h[k] z[4n + 3 - k]``

with 4-bit signed taps from words 1 and 2. We keep it in transposed polyphase form: the sample at position ``r`` of group ``g`` (``r`` = 0 to 3) adds ``h[3 - r] z``, ``h[7 - r] z`` and ``h[11 - r] z`` to the partial sums of outputs ``g``, ``g + 1`` and ``g + 2``. At ``r = 3`` the first partial sum leaves as the output and the others move down. Three 7 x 4 multipliers serve the I rail in one cycle and the Q rail in the next, and three 14-bit partial sums per rail replace a 12-sample delay line. The sums are exact, since 12 x 8 x 64 < 2^13.

The output enters the interpolator line as ``x = sat8(y >> 3)``.

The taps we use are a boxcar over one symbol with half-weight ends, ``0 4 7 7 7 7 7 7 7 7 4 0``. Its response is 24 to 28 dB down near 4.1, 8.2 and 12.3 MHz. Of a neighbouring lander 12 MHz away it passes 18 dB less power than of the wanted one, and of the lander 24 MHz away, which the 40 MS/s sampling puts 16 MHz away on the other side, 22 dB less, before the decimation folds them into the band. The host may load other taps. With these taps a lander of peak amplitude 96 gives a line level of about 46 and an on-time level ``A`` of about 93 (scale 2, below).

Interpolator and Gardner loop
-----------------------------

The interpolator is the Catmull-Rom cubic (Keys cubic convolution with ``a = -1/2``) in Farrow form, between line samples ``p0`` and ``p1`` at fraction ``mu``, from ``p-1``, ``p0``, ``p1`` and ``p2``. With the differences ``d0 = p0 - p-1``, ``d1 = p1 - p0``, ``d2 = p2 - p1``, ``e0 = d1 - d0`` and ``e1 = d2 - d1``, the coefficients scaled by 2 are

- ``c3 = e1 - e0``
- ``c2 = 2 e0 - e1``
- ``c1 = d0 + d1``
- ``c0 = 2 p0``

so each is a single sum or difference. Horner's rule gives ``a = ((a mu) >> 5) + c`` three times from ``a = c3``, with ``mu`` the top 5 bits of its 16-bit register. Five bits place the interpolant to 1/78 of a symbol. We keep the factor of 2, and the gains and the soft-decision scale absorb it. The coefficients need 12 bits and ``a`` 13 bits. One 13 x 6 multiplier and one three-input adder alternate between the rails, and the coefficient terms of each step are registered one cycle ahead.

Interpolants are spaced by ``T = 1.220703125 + dT`` line samples (80,000 in 1.16 fixed point, half a symbol at 10 MS/s). When a run is launched, ``mu + T`` gives the new fraction and an advance of one or two line samples, and the next run waits for that many outputs. ``dT`` is held to +-8,191 (+-0.125 sample), so ``T`` stays above one and no output can need two runs. Runs alternate between mid and on-time interpolants.

The timing detector is Gardner's, with the on-time samples replaced by their signs and both rails used, so it works before the carrier is locked:

``eG = 8 mI (sI[k-1] - sI[k]) + 8 mQ (sQ[k-1] - sQ[k])``

where ``m`` is the mid interpolant between on-time interpolants ``k - 1`` and ``k``, and ``s`` is +1 or -1. The fixed factor of 8 sets the loop gain at ``kp = 0``. The PI filter has a 20-bit integrator in units of 2^-22 line samples:

- ``gardner_integrator = sat20(gardner_integrator + (eG >> ki))``
- ``dT_next = sat(+-8191, (gardner_integrator >> 6) + (eG >> kp))``

``dT_next`` takes effect at the next on-time run, so a mid run never meets a half-finished update.

The lane tracks a lander whose symbol clock is within 0.5% of 4.096 Msym/s.

Costas loop
-----------

The phase detector for suppressed-carrier BPSK is ``eC = sign(I) Q`` of the on-time interpolant. Its PI filter drives the NCO:

- ``costas_integrator = sat24(costas_integrator + (eC << ki))``
- ``offset_next = sat24(costas_integrator + (eC << kp))``

The new offset must reach the NCO at a sample that the model can name. An on-time run belongs to filter output ``n`` (the output whose arrival launched it), and its offset takes effect at the first sample of group ``n + 4``. The pipeline below has the offset ready 19 cycles after the last sample of group ``n``, and that first sample cannot come before cycle 26. The update waits in the Costas loop's output register and moves into the NCO's own register when that is free. At most two updates can wait: the run of output ``n + 4``, which is the earliest that could write a third, needs group ``n + 4`` complete, and by then the first has been applied.

Loop bandwidths
~~~~~~~~~~~~~~~

Both loops update once per symbol. With the on-time level ``A = 93``, the Costas detector slope is ``A`` per radian, and an offset step of one moves the phase by ``2 pi x 9.77 / 2^32`` rad per symbol, so ``K = 1.33e-6`` per unit. We set ``kp = 15`` and ``ki = 8``, so ``K1 = 0.044`` and ``K2 = 3.4e-4``, with a damping of 1.18 and ``Bn T = 0.013`` (about 53 kHz). The Gardner detector gives about ``16 A`` per symbol of timing error, and one unit of ``dT`` moves the timing by 1.25e-5 symbol per symbol. With ``kp = 0`` and ``ki = 2`` we get ``K1 = 0.019`` and ``K2 = 7.3e-5``, a damping of 1.09 and ``Bn T = 0.0056`` (about 23 kHz). The loop delay is at most about four symbols, small next to both time constants.

Soft decisions
--------------

The on-time I interpolant ``a`` becomes ``q = 3 - clamp(a >> s, -4, 3)``, so a large positive ``a`` (channel symbol 0) gives 0 and a large negative one gives 7. The shift ``s`` comes from word 0. The step is a power of two, and the host sets the level in finer steps through the taps. With the standard taps we use ``s = 5``, a step of 32, so level 3 starts at about 1.03 A.

Pipeline
--------

Cycle 0 is the cycle in which ``smp_valid`` is accepted. Every stage has its own register group, and the spacing of at least two cycles between samples is what lets each group be reused.

.. list-table:: Sample path
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - sample registered, cosine looked up, low half of the phase step (a waiting offset is applied here when ``r = 0``)
   * - 1
     - sine looked up, cosine products, high half of the phase step
   * - 2
     - sine products
   * - 3
     - mixer sums
   * - 4
     - filter, I rail (at ``r = 3`` the I output is registered)
   * - 5
     - filter, Q rail, and at ``r = 3`` the I output enters the line (the arrival of output ``n``)
   * - 6
     - Q output enters the line, and a due run is launched with its first coefficient terms

.. list-table:: Interpolator run and loop updates
   :header-rows: 1

   * - cycle
     - work
   * - 6
     - launch: advance ``mu``, take ``dT_next`` on an on-time run
   * - 7 to 14
     - Horner steps 0 to 7, I and Q alternating; ``aI`` is final after cycle 13 and ``aQ`` after cycle 14
   * - 14
     - soft symbol quantized from ``aI``
   * - 15
     - ``sym_valid``; ``eC`` and ``eG`` registered; a mid interpolant is kept for the detector
   * - 16
     - both errors shifted by ``ki``
   * - 17
     - both integrators; both errors shifted by ``kp``
   * - 18
     - ``offset_next`` with its group tag, and ``dT_next``

The next output arrives at cycle 13 at the earliest, so a new run can be launched in cycle 14 while the loop steps of an on-time run finish. The next on-time run is launched at cycle 22 at the earliest, after ``dT_next`` is written. The front end counts a symbol in flight from the launch of an on-time run to two cycles after its ``sym_valid``, which covers the decoder's registered ``pair_boundary``.

Freeze, drain and release
-------------------------

While ``freeze_req`` is high, the lane stops at the arrival of a filter output at which ``pair_boundary`` is high and no on-time run is in flight. From that cycle it takes no samples, and that output and any later one from samples already in the pipeline are dropped before the line. The run in progress, if any, finishes, and the sample pipeline empties within six cycles. If ``freeze_req`` is high and no ``smp_valid`` came for 32 cycles, the lane stops at once, since nothing is then left in flight. A stop at a pair boundary usually comes within one symbol pair.

When the pipeline and the loops are idle, the waiting offsets are applied in order, so the saved offset holds every update. Then, with the decoder's ``idle`` high, ``frozen`` rises and ``flush`` pulses once.

The lane is released in the first cycle in which ``freeze_req`` is low, the lane is frozen and no context transfer runs, provided a restore has loaded it since reset. ``frozen`` falls and ``resume`` pulses. The sample pipeline restarts empty: the group position, the filter sums, the interpolator line, the kept mid interpolant and signs are cleared, and the group and output counters restart at zero. Loop state is kept. The model's ``freeze`` and ``clear_pipeline`` do the same, and its ``stop_output`` counts the outputs used before the stop.

After reset the lane is frozen, without a session.

Context port
------------

``rrx_lane_context`` runs the saves and restores. A word ``w`` lives in bank ``w mod 4``, and the port keeps for each bank the index of the next word to send (``8 + b + 4i``, six per bank for a save, ``b + 4i``, eight per bank for a restore).

- A restore registers a request for the next word of bank ``ctx_slot`` whenever that bank has one left. Data returns with ``ctx_rvalid`` and ``ctx_rword`` and is loaded in that cycle into the set-up registers, the front-end loop state or, through ``ctx_load``, the decoder. With ``ctx_new`` every word from 8 to 31 loads as zero. ``ctx_done`` pulses in the cycle after the 32nd word was loaded.
- A save needs the decoder's words, which ``ctx_read_data`` returns one cycle after ``ctx_read_word``. The port therefore reads ahead the next word of one bank, starting with bank ``ctx_slot + 1``, and issues it in the first cycle in which ``ctx_slot`` names that bank. After each request, and at a bank that has sent all its words, it moves on to the following bank. While the slot steps by one bank a cycle, as it does during a swap, the 24 requests go out in 24 consecutive cycles. Any slot sequence in which every bank recurs completes the save. ``ctx_done`` pulses together with the last request.

Front-end words 8 to 10 are read from the loop registers, and words 11 to 22 are sent as zero.

Context words
-------------

Set-up words belong to the host. A restore loads them, and a save never writes them. Unused bits are ignored.

.. list-table:: Word 0
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - NCO nominal frequency, ``round(f / 40 MHz x 2^32) mod 2^32``
   * - [35:32]
     - Costas ``kp``, left shift
   * - [39:36]
     - Costas ``ki``, left shift
   * - [43:40]
     - Gardner ``kp``, right shift
   * - [47:44]
     - Gardner ``ki``, right shift
   * - [51:48]
     - soft-decision shift ``s``

.. list-table:: Words 1 and 2
   :header-rows: 1

   * - word, bits
     - field
   * - 1, [8k+3:8k]
     - tap ``h[k]``, ``k`` = 0 to 7, signed
   * - 2, [8k+3:8k]
     - tap ``h[8 + k]``, ``k`` = 0 to 3, signed

Words 3 to 6 are reserved.

Loop state words belong to the lane and are saved and restored. All zero is the start of a new session: phase 0, the nominal frequency, empty integrators, ``T`` nominal, ``mu`` 0, and a mid run first.

.. list-table:: Words 8 to 10
   :header-rows: 1

   * - word, bits
     - field
   * - 8, [31:0]
     - NCO phase ``theta``
   * - 8, [55:32]
     - frequency offset from nominal, signed
   * - 9, [23:0]
     - Costas integrator, signed
   * - 9, [51:32]
     - Gardner integrator, signed
   * - 10, [13:0]
     - ``dT`` in effect, signed
   * - 10, [29:16]
     - ``dT_next``, signed
   * - 10, [47:32]
     - ``mu``
   * - 10, [48]
     - one more output to pass before the next run
   * - 10, [49]
     - the next run is on-time

Unused bits are saved as zero. Words 11 to 22 are reserved and saved as zero.

Set-up for a lander
-------------------

The test vectors use the words that ``setup_words(offset_hz)`` in the model returns, for a lander of peak amplitude 96.

.. list-table::
   :header-rows: 1

   * - nominal offset
     - word 0
     - word 1
     - word 2
   * - -12 MHz
     - 0x0005_208F_B333_3333
     - 0x0707_0707_0707_0400
     - 0x0000_0000_0004_0707
   * - 0
     - 0x0005_208F_0000_0000
     - 0x0707_0707_0707_0400
     - 0x0000_0000_0004_0707
   * - +12 MHz
     - 0x0005_208F_4CCC_CCCD
     - 0x0707_0707_0707_0400
     - 0x0000_0000_0004_0707

For another amplitude the on-time level ``A`` scales with it, and ``setup_words(offset_hz, amplitude)`` moves the Costas shifts up and the Gardner shifts down by ``log2`` of the ratio of the reference level 93 to the lander's level ``A``, within their 0 to 15 range, and recomputes the soft shift as ``round(log2(A / 4))``.

Acquisition
-----------

We ran the model on three landers at -12, 0 and +12 MHz with an Es/N0 of 10 dB each (``tests/unit/lane_frontend/acquisition.py``). With the wanted lander at 0 the runs cover Doppler of -10, 0, +5 and +10 kHz, symbol clocks of +-100 ppm, carrier phases of 0, 90 and 135 degrees and four symbol timings. With the wanted lander at +-12 MHz they cover +-10 kHz, two phases and two timings. Each of the 64 runs lasts 3,000 symbols, and the hard decisions are compared with the sent symbols up to the 180-degree ambiguity.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - symbol error rate after symbol 2,000, worst run
     - 0.1%
   * - symbols until every later 50-symbol window has less than 5% errors, worst run
     - 130
   * - Costas integrator at the end, +-10 kHz runs
     - within 450 Hz of the Doppler

The bit-level testbench ``tests/unit/lane_frontend/run.py`` feeds the same kind of signal to ``rrx_lane`` in Icarus and compares every soft symbol and every saved front-end word with the model, across a freeze at a pair boundary, a save, a restore of the saved words and a freeze by the 32-cycle rule. It runs with sample spacings of the FIFO (2 or 3 cycles), always 2 cycles, random 2 to 5 cycles, and bursts with stalls of up to 70 cycles, the last of which keeps two frequency updates waiting.

Model
-----

The vector generator drives the model through these calls.

.. list-table::
   :header-rows: 1

   * - call
     - use
   * - ``setup_words(offset_hz, amplitude=96)``
     - set-up words 0 to 7 of a session
   * - ``FrontEnd(words)``
     - a lane restored from 32 words; with ``ctx_new`` pass zeros for words 8 to 31
   * - ``run(i, q)``
     - the soft symbols of the accepted samples, in order
   * - ``stop_output``
     - before ``run``, the number of filter outputs used before a stop at a pair boundary
   * - ``freeze()``, ``save()``
     - the drain, then words 8 to 31 as the lane saves them
   * - ``load(words)``
     - a restore, with the sample pipeline cleared as at the release

Sizes
-----

- Phase 32 bits, offset and Costas integrator 24 bits.
- Mixer input 7 bits, table 6 bits signed, products 12 bits, mixer output 7 bits, taps 4 bits, filter sums 14 bits, line 8 bits.
- Farrow coefficients 12 bits, Horner value 13 bits, ``mu`` 16 bits of which 5 are used.
- Gardner error 18 bits, integrator 20 bits, ``dT`` 14 bits.
- Cycles: 4 for the mixer, 2 for the filter, 8 for a run after its launch, 19 from the last sample of a group to its frequency update.

Yosys with the slow-corner library maps the front end and context port to 5,335 cells, of which 866 are flip-flops and 31 are clock gates, with the decoder left out. The interpolator and Gardner loop take 1,907, the filter 983, the mixer 656, the context port 630, the NCO with its table 596 and the Costas loop 421. With the decoder the lane maps to 9,028 cells. These counts have no scan flops and no buffers. A rough timing check of that netlist in OpenROAD (fanout repair only, no wires, 250 ps uncertainty, 5% derate, 2 ns of port delay) leaves 1.4 ns of slack at the slow corner.
