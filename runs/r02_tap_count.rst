r02: horizontal tap count from the first synthesis
==================================================

The plan sets the horizontal luma tap count after trial synthesis, to come
nearest the planned sizes (18,000 cells a channel, 11,000 in the top, 83,000
in all). The channel was synthesized at three tap counts with the same
script and constraints; the top, with the channels as black boxes, gave
7,558 cells (7,062 without buffers) at every count.

==========  ===========  ==========  ===============  ===========
``H_TAPS``  cells        registers   cell area (um2)  engine total
==========  ===========  ==========  ===============  ===========
3           18,376       3,368       312,052          81,062
4           19,805       3,590       336,720          86,778
5           21,572       3,822       362,454          93,846
==========  ===========  ==========  ===============  ===========

Three taps come nearest both figures (+2.1% a channel, -2.3% in all), so
``H_TAPS`` is 3. The top is 31% below its 11,000-cell estimate at every tap
count, since the tap count changes only the partitions.
