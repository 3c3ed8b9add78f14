Channel mouths without placement blockages
==========================================

The first global route after placement on the partial RTL (commit adbfd23, before the
snoop unit) overflowed mostly at the mouth of the even data channel, where placement had
packed the spine right in front of the channel::

   [INFO GRT-9010] 2029 gcell edges exceed the adjusted capacity by 2956 tracks; all have free tracks.

Partial placement blockages at 40% density over each channel mouth (the channel's height,
from 10 um inside the stack edge to 60 um into the spine) were tried next. A single run
showed 2,324 tracks of overflow, which looked like a cure, so the blockages were committed
(c182c73). Three placement seeds with and without them then showed that the gain was noise
and that the blockages cost timing, because the registers and muxes that feed the channel
are pushed away from it:

.. list-table::
   :header-rows: 1

   * - Seed
     - Blockages: WNS, TNS (ns)
     - Blockages: overflow (edges, tracks)
     - None: WNS, TNS (ns)
     - None: overflow (edges, tracks)
   * - 1
     - -3.16, -395
     - 1,773, 2,932
     - -2.16, -308
     - 1,637, 2,873
   * - 2
     - -3.91, -700
     - 1,627, 2,774
     - -2.99, -241
     - 1,694, 2,840
   * - 3
     - -2.94, -622
     - 721, 1,063
     - -2.34, -411
     - 855, 1,217

The blockages were removed again. Every overflowing edge still has free tracks, since the
overflow is counted against the capacity after the layer adjustments (0.65 on Metal2, 0.5
on Metal3, 0.15 above). Slack is read on estimated wires before any timing repair, at the
slow corner. Detailed routing was not run, so whether the channels route cleanly is still
open.
