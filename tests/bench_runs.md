# Chip testbench runs

The chip testbench `brno_rrx_tb` (tb/brno_rrx_tb.sv with its ring master, sample driver and output-port monitor) drives `brno_rrx` only at its ports. Each run reads a script, a set of expected frames and a sample file from tests/cases/, all made by `python3 tests/gen_cases.py` from the lander model (model/transmitter.py) and the receiver models (model/lane_frontend.py, model/viterbi.py, model/frame.py). A run is named by its plusargs, for example `+test=workload`, and passes when its last line is `BENCH PASS`.

## Stimulus

- `smp_clk` runs at 40 MHz. I for a rising edge and Q for the falling edge after it are driven 4 ns after the edge before, the latest the sample bus allows, so each value holds until the edge after its capture edge.
- `core_clk` runs at `+period_ns` (8.51 ns), `ring_clk` at 100 ns, and the three clocks start at unrelated phases. `scan_mode` and `scan_en` stay low.
- `rst_n` is high at time zero and falls at 150 ns, once every reset synchronizer has clocked in a one (`clk_ring`, the slowest clock, rises at 37 ns and 137 ns). From a random start a synchronizer's second stage may already be low, and an earlier fall would then give the flops behind it no reset edge. The chip runs from its start values until this fall, so no output is judged before it. Each script asserts its own chip reset at 200 ns, while `rst_n` is still low, and releases it at 500 ns.
- `ring_din` changes 12 ns after the rising edge of `ring_clk`. The ring master sends one packet every 64 ring cycles (48 bits and 16 idle bits).
- `slot_strobe` is a 100 ns pulse at a time set by sample index, so it has no relation to any clock.
- Some swaps come with `smp_clk` stopped. The clock stops 10 ns after the rising edge of a chosen sample and starts again 10 ns after the rising edge of another, so the lanes get every sample before the stop, freeze on input idleness, and after the release take first the pair that waited in the capture flops and then the samples from the restart on. The models then see exactly the samples of each lane.
- One stretch of `stall` gives `smp_clk` its edges only on every tenth sample, 250 ns or 29.4 `clk_core` cycles apart, which is under the 32 cycles after which a lane freezes on input idleness. The ring master starts and stops the clock at a set delay after a chosen bit of a packet, so the samples keep a fixed phase against the ring writes around them.
- The samples hold three landers at -12, 0 and +12 MHz with Doppler offsets up to 10 kHz, symbol clocks within 100 ppm, Es/N0 of 10 dB each, rounded and clipped to 10 bits. One slot of `stall` scales its samples by 2.5 (`LOUD_GAIN`) before the clipping, so that the lane front end's line limit acts. Every lander sends frames back to back or with short idle gaps, and no frame holds a 24-bit window within three bits of the marker or its complement, so no tolerance setting finds a false marker in a frame.
- Sessions are set up with words 0 to 2 of the lane model (`setup_words`) and word 7 set to a window of 256 pairs and a threshold of 64. Reserved words 3 to 6 are not written.
- A schedule may carry a session number in the field of a lane that it leaves idle (enable bit clear), which must have no effect.

## Checks made in every run

| what | rule |
|---|---|
| ring replies | every packet for part 2 comes back as its reply (op, address, write data, read data under a mask, `refused`); a refused read returns zero; packets for other parts and replies pass unchanged; the first bit of every packet leaves exactly 56 ring cycles after it arrived; `ring_dout` changes only within 12 ns after a rising edge and is low while `rst_n` is low |
| output port timing | `out_valid` and `out_data` are stable from 3 ns before to 1.5 ns after every rising edge of `out_clk`; `out_valid` is low while `rst_n` is low or the output port is held in soft reset, and `out_clk` keeps running during that soft reset |
| output clock and idle values | `out_clk` never rises while `rst_n` is low; its first rise after a chip reset comes at the third `clk_core` rising edge after `rst_n` rises (the core domain leaves reset at the second, through its two-stage synchronizer), and every later rise two `clk_core` edges after the one before; 1 ns after `rst_n` falls, `out_clk`, `out_valid` and `out_data` are low; at every rising edge of `out_clk` with `out_valid` low, `out_data` is zero after a chip reset until the first burst and then holds the last nibble sent |
| bursts | a descriptor and 1 to 64 data words, the `words` field matching, reserved bits zero; a lane's bursts of one frame carry the same session and length, all but the last are 64 words, `crc_ok` only in the last, the unused bytes of the last word zero; a lane never starts a frame before its last one ended |
| round robin | a burst never passes over a lane that has a frame part-sent; the arbiter starts after lane 2 following a reset |
| frames | each lane's frames arrive in order and match, byte for byte with session and CRC status, the next expected frame of that lane; skipped required frames and required frames never delivered fail |
| swaps | `status[3]` rises within 10 core cycles of every strobe that starts a swap and never without one; a lane freezes only in a swap, in its soft reset or within 16 cycles of the core domain's release; the swap ends only after every lane that ran at the strobe has frozen; released lanes drop their frozen flags in one cycle, from 2 cycles before to 4 cycles after `status[3]` falls; every swap takes at most 117 cycles from the last rising edge among the frozen flags of the lanes that ran at the strobe to the falling edge of `status[3]` |
| counters | `FRAMES_OK` and `FRAMES_BAD` of each lane equal the frames that the output port delivered with `crc_ok` set and clear (frames abandoned by an output-port reset may count in addition); `DROP_FULL` is zero; `DROP_SLOT` lies in the range that the models give; `SWAP_COUNT` equals the swaps carried out; `fifo_overflow` stays clear while no reset holds the FIFO read side, and also across every sample-path soft reset, since the write side is held clear while the read side is in reset |
| saved loop state | for a session that has run from start values only in slots begun and ended with `smp_clk` stopped, words 8 (both halves), 9 (high half), 10 (low half), 23 (both halves) and 31 (low half) of its last save, read over the ring (`CTX_CMD` = 2), equal bit for bit the words that the lane and decoder models save from the same samples; word 23 carries the polarity that the frame model held when the flush began |
| `STATE` | after every swap, each lane's valid bit, its session while valid, and the frozen flags equal to the lanes without a session |

A frame is required when the receiver models decode it intact from the slot's samples, its marker starts at least 300 us after the lane's release and its CRC ends at least 10 us before the strobe that ends the slot (60 us before a reset). A frame whose last CRC bit reaches the lane just before a strobe is required as well where a run says so, because its last bits leave the decoder with the flush and the frame unit returns to marker search only after the last flushed bit. Other frames of the slot may arrive, intact or with a bad CRC, or not at all. A frame cut by a strobe must not arrive, and is counted in `DROP_SLOT` when the models had found its marker. Where the models decode a damaged frame, or where the lane lost samples, one frame with a bad CRC may appear. The models run each session's slots in order from the release sample to the strobe, carrying the saved loop state from slot to slot as the context store does.

## Runs

Each run starts with a chip reset and sets up its sessions over the ring with `smp_clk` stopped, so the first strobe comes about 0.3 ms in. Wall times are for Verilator 5.046 on the RTL with the kit's SRAM, standard cell and I/O models, four runs at a time on a shared machine.

| run | simulated | wall | what it checks |
|---|---|---|---|
| `+test=workload` | 10.4 ms | 56 s | Three lanes at 2,048 kb/s across four swaps. Sessions 1 to 3 rotate over the lanes at every swap, so each is restored into another lane (R5). Every lane has just received the last CRC bit of a 32-byte frame 2 us before the second strobe, and those frames must arrive (S4). In the last slot the three landers finish 2,048-byte frames within a bit of each other and the next frames follow at once (R2). Each of them is placed, from a first pass of the models, so that its last CRC bit is the first bit of a 16-bit decoder block, which leaves whichever lane is served third the least time before the first word of its next frame, and that next frame must arrive (S5). Prints `FIGURE swap_cycles` and `FIGURE lane_kbps`, and fails above 117 or below 2,048 |
| `+test=polarity` | 2.2 ms | 10 s | Reset value of every register, and a write to `ID` ignored but not refused. Packets for other parts pass unchanged. The lander on lane 1 arrives at 180 degrees with no Doppler, and those on lanes 1 and 2 start on an odd symbol at the release (R1). Loop-state words of session 0, written by the host and never scheduled, are intact after the first strobe after reset (R7), and session 2, whose loop-state words hold garbage with `NEW_SESSION` set, decodes from start values. A second strobe inside the first swap is ignored and flagged. A schedule naming session 1 twice is refused and flagged with no swap, and every lane runs on (R7). A frame with a bad CRC arrives with `crc_ok` clear and is counted. On lane 1 a 15-byte frame whose CRC-32 starts from zero, as the Proximity-1 sublayer computes it, arrives with `crc_ok` set and counts in `FRAMES_OK`, and the next one, whose CRC starts from all ones, arrives with `crc_ok` clear and raises lane 1's `bad_crc`. `NEW_SESSION` clears at the first save. `smp_clk` stays stopped through the first swap, and at about 0.95 ms every session is saved with `smp_clk` stopped, restored on another lane (sessions 3, 1 and 2 on lanes 0, 1 and 2) for a short slot and saved again: the saved loop state of all three reads back equal to the models', which covers each lane's data path, save and restore of loaded state |
| `+test=slots` | 2.3 ms | 12 s | A strobe in mid-frame on every lane: the last frame before it and the first of the next session arrive, the cut one does not, and `DROP_SLOT` counts it (R3). Every lane has just received the last CRC bit of a 12-byte frame 2 us before the last strobe, and those frames must arrive (S4). Slot 2 leaves lane 0 idle and moves session 5 to lane 1; lane 0 delivers nothing and shows frozen. After slot 3's swap session 5's loop-state words read back changed from the slot 2 save, so lane 0 saved nothing over lane 1's save. Session 7 is parked for a slot and comes back on another lane (R5) |
| `+test=host` | 1.4 ms | 7 s | A context write to live session 10's gain (word 0) is refused and flagged, the store keeps the host's word, and the word reads back unchanged after the swap that parks the session (R4). Ring accesses timed to land about 0.5 us after a strobe: a write to a parked session named by the new schedule is refused and flagged, a write to a session in neither schedule is accepted and reads back, a context read of a session being saved is not refused, and `STATE` shows the swap in progress (R8) |
| `+test=stall` | 2.8 ms | 15 s | A strobe while lane 2 is held in soft reset: the swap waits only for lanes 0 and 1, lane 2 stays frozen without a session, and it is restored by the strobe right after its reset ends. A strobe while `smp_clk` is stopped: every lane freezes from input idleness and the swap completes (R6). A strobe with every lane idle and an idle schedule still counts as a swap. Then lane 0 runs session 14 alone, and a reset of lane 0 lands about ten cycles into its save: the chip sets the `NEW_SESSION` bit of session 14, lane 2 restores it in the same swap from start values, and lane 1 restores session 15 from its saved state. Both read back equal to the models after the next save (finding F4 of the swap protocol model). One schedule of this part carries a session number in the field of an idle lane, without effect. The cut is then repeated with lane 1 running session 14, so that lane 0 restores session 15, whose number differs from the cut session's only in bit 0, from its saved state. Lane 0's slot of about 140 us runs on samples scaled by 2.5 and clipped to 10 bits, which drives its filter output past both ends of the I rail's line limit, and both sessions again read back equal to the models. Last, lane 0's reset cuts its own save of session 14 and lane 0 restores session 15 in the same swap. Lane 1 holds the barrier open past the end of the reset (two `CONTROL` writes, 752 cycles apart): it restored session 16 with loop words written by the host (Gardner integrator and interval at their limit, one filter output to skip, the pair phase one symbol late), so on the thinned samples its next coded-pair boundary comes 28 samples after lane 0's first filter output. `NEW_SESSION` then shows session 14 set by the cut, `STATE` shows lane 0 running session 15, and after a slot without samples session 15's saved word 8 reads back equal to its value before the swap, so it was restored from its saved state and not from start values |
| `+test=soft_resets` | 2.8 ms | 15 s | Output-port soft reset while three aligned two-burst frames are on the port: `out_valid` low, `out_clk` running, the frame in flight abandoned, complete frames kept and sent after. Lane 1 soft reset during it: its frame in progress is dropped uncounted, complete frames are kept, and it decodes again after the next restore. `FLAGS` then shows no flag but `bad_crc`. Sample-path soft reset for 30 us: `fifo_overflow` stays clear and the lanes decode again afterwards (R9). After the last swap 18 more sample-path soft resets, each meeting the FIFO write pointer one sample further on (`smp_clk` stops for one sample more before each), leave `fifo_overflow` clear |
| `+test=chip_reset` | 1.6 ms | 10 s | `rst_n` asserted in the middle of a ring packet with every lane decoding: the packet is lost, `ring_dout` and `out_valid` stay low. `rst_n` released with `core_clk` and `smp_clk` stopped: a packet whose start bit arrives in the first ring cycle after the ring domain's release is answered refused, as is every access until `core_clk` runs. Then every register holds its reset value, and the sessions decode again from start values after the first strobe (R9) |
| `+test=reset_edges` | 1.9 ms | 10 s | Each reset alone and with a transfer in the first cycle after it ends, as the interface note's reset test table lists. The core, sample and ring domains are each held alone by stopping their clock across the release of `rst_n`. Writes whose last bit arrives in the first ring cycle after the core domain's release are refused, and those in the second (with the release more than one `core_clk` cycle ahead of the first ring edge), third and fourth are accepted. Lanes restored while the sample path soft reset holds the write side must save the loop state of a slot that begins with the sample captured at the third `smp_clk` edge after the clock runs again, and after the sample domain's release with the eighth, since the FIFO's clear handshake that a core reset leaves open runs first. A read whose start bit arrives in the first ring cycle after the ring domain's release returns the swap made meanwhile. A strobe timed from the write that ends a lane reset puts the restore step in the reset's last cycle (no restore) and, after a second reset, in the first cycle after it (restored, and its saved loop state equal to the models'). Two output port resets end at opposite phases of `clk_half` with frames waiting on lanes 0 and 1 |

All eight runs take about 95 to 160 s of CPU together (154 s in a bench run with `reset_edges`, 94 s in the bench run of chip_mutants_3), against the 40 s that the sign-off bench check allows. The workload alone needs more than 8 ms of signal for its 2,048-byte frames, and the RTL simulates at roughly 5 to 6 s per millisecond while the lanes decode. Stretches in which every lane is idle run with `smp_clk` stopped, which costs about a quarter of that.

## Figures

- `swap_cycles` is the longest swap of the workload in `clk_core` cycles, counted at the ports from the last rising edge among the frozen flags (`status[2:0]`) of the lanes that ran at the strobe to the falling edge of `status[3]`. Swaps in which no lane ran are left out.
- `lane_kbps` is, for the slowest lane, 2,048 kb/s times the on-air bits (marker, transfer frame and CRC, 8 x length + 56) of the required frames that the output port delivered intact, over the on-air bits of all of that lane's required frames, rounded down. It is 2,048 exactly when a lane delivers every frame it is required to, and every frame lost at full load lowers it by that frame's share.

## Running

The cases are made by `python3 tests/gen_cases.py`, which takes about 40 s, most of it in the receiver models, and gives the same files on every run. The workload's models run twice, because its longest frames are placed from the decoder block positions of the first pass. Names of runs as arguments (`python3 tests/gen_cases.py polarity stall`) make only those. Each run has its own sample file (tests/cases/scene_N.hex, 20-bit words with I in the upper ten bits), 5.3 MB in all, because the sample index at which each strobe falls is set by that run's ring traffic. The script (script.hex) and the expected frames (frames.hex) of each run sit in tests/cases/NAME/.

The own cut save at the end of `stall` is placed from the chip's fixed latency after a ring write in the same way (`OWN_CUT_RESTART_NS`, `OWN_CUT_STROBE_BIT` and `OWN_CUT_STOP_NS` at the top of the generator). The run checks its own placement, because the cut must set session 14's `NEW_SESSION` bit and lane 0 must hold session 15 after the swap.

The run `reset_edges` is made by `python3 tests/gen_reset_edges.py` (about 2 s), which uses the same models and scene writer, with its samples in tests/cases/scene_8.hex. Its lane and output port resets are placed from the chip's fixed latency after a ring write, so a change to an earlier step of that run can move them, and the placement constants at the top of the generator must then be found again.

The RTL files must be read as Verilog-2005 (`+1364-2005ext+v`), because the lane uses `context` as a name, and the pad cells' `inout` pins on the chip's input ports need `-Wno-ASSIGNIN`. The kit's standard cell models need `sg13g2_udp.v` ahead of `sg13g2_stdcell.v`.

```
verilator --binary --timing -j 4 --top-module brno_rrx_tb -DFUNCTIONAL +1364-2005ext+v -Wno-ASSIGNIN \
  rtl/lib/*.v rtl/lane/*.v rtl/chip/*.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  tb/rrx_tb_ring_master.sv tb/rrx_tb_sample_driver.sv tb/rrx_tb_output_monitor.sv tb/brno_rrx_tb.sv
obj_dir/Vbrno_rrx_tb +test=workload +period_ns=8.51
```
