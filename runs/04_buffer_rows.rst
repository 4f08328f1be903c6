====================================================================
Run 04: memory-port buffers without rows under the slices (not kept)
====================================================================

The top's 1,288 memory-port pins lie on the south edge under the slices,
and each gets a port buffer. Without rows under the slices the buffers were
placed in the north strip, so each port net ran up a channel and back down.
Global routing overflowed by about 82,000 tracks.

Four rows (4.32 um) were added under the slices for these buffers. The
slices therefore stand 4.32 um above the core's south edge, and the top is
175.0 um tall against the plan's 165 um (55 um strip, the slices' 110.2 um,
the buffer rows and the core margins). With the rows the estimate shows no
overflow (run 02).
