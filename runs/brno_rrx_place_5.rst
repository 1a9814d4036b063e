Chip placement with buffers at the channel mouths (stopped)
===========================================================

The record of the fenced placement left the lanes' request buses as the largest cause of overflow: each bit reaches muxes in both channels at the same x, so the router joined the channels straight across the banks. This run splits every net with pins both inside and outside a channel by a buffer in the spine beside the channel's mouth (``sg13g2_buf_4``), so that each channel is reached only from its mouth. The north keep-out now starts at the spine's east edge instead of past the north lanes' pins, because a cell there also joins a channel only across bank 0. Clock nets are left to the tree builder.

::

   MOUTH 1520 nets split at the channel mouths
   STAGE 4_place wns -0.270 tns -2.991 hold -0.602

The run was stopped in the trial global route. It was still in its eighteenth of 30 congestion iterations after about 18 minutes, and a second trial of three iterations gave an overflow of 60,796 (9,118 congested tiles on the banks' write data, 2,673 on the SRAM outputs). The fault was ours: the fence leaves out the 16 um of halo and escape rows along each pin edge, so the SRAMs' own pins counted as outside their channel, and every bank's write data, address and read data were sent through the mouth buffer and back. The next run counts the pin edges as inside the channel.

The setup misses (-0.27 ns) were all on ``scan_en`` into the channels, which now passes through the mouth buffers. No figure of this run stands for the design.
