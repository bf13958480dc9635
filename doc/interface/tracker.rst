Tone tracker registers
----------------------

The tracker answers at 0x0100 to 0x01FF (registers) and 0x1000 to 0x10FF
(predicts). Register accesses are answered in the cycle after the request,
predicts accesses 2 to 5 ``smp_clk`` cycles after it. Unused words in both
ranges read as zero and ignore writes. The datapath reset clears every
tracker register and the active and shadow settings, but not the contents of
the predicts bank.

Every per-tone setting has a shadow copy, written over SPI, and an active
copy, which the tracker uses. The shadow copy and the idle predicts set of a
tone move into use only at a commit, so the records depend on the commit
times and the channel data, never on the cycle of an SPI write.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x0100 + n
     - TONE_CONFIG n (tone n = 0 to 7)
     - read and write, shadow
     - 0x0004_0000
   * - 0x0108 + n
     - TONE_GAINS n
     - read and write, shadow
     - 0
   * - 0x0110 + n
     - TONE_ACTIVE_CONFIG n
     - read only
     - 0x0004_0000
   * - 0x0118 + n
     - TONE_ACTIVE_GAINS n
     - read only
     - 0
   * - 0x0120
     - COMMIT_SECONDS
     - read and write
     - 0
   * - 0x0121
     - COMMIT_SAMPLE
     - read and write
     - 0
   * - 0x0122
     - COMMIT_CONTROL
     - read and write
     - 0
   * - 0x0123
     - TRACKER_STATUS
     - read only
     - 0
   * - 0x0124
     - TRACKER_ERRORS
     - read, write 1 to clear
     - 0
   * - 0x0125
     - TRACKER_DROPS
     - read only
     - 0
   * - 0x0126
     - RECORDS_LOST
     - read only
     - 0
   * - 0x0127
     - RECORD_POINTER
     - read only
     - 0

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - TONE_CONFIG
     - 0
     - ENABLE
     - the tone takes samples
   * - TONE_CONFIG
     - 7:4
     - CHANNEL
     - channel number of the tone
   * - TONE_CONFIG
     - 27:16
     - INTERVAL
     - dump interval in units of 8 frames, at least 4
   * - TONE_GAINS
     - 5:0
     - PHASE_SHIFT
     - loop phase gain, the error is shifted left by this many places in units of 2^-48 cycle
   * - TONE_GAINS
     - 13:8
     - FREQUENCY_SHIFT
     - loop frequency gain, in units of 2^-64 cycle per frame
   * - TONE_GAINS
     - 21:16
     - RATE_SHIFT
     - loop rate gain, in units of 2^-80 cycle per frame squared
   * - COMMIT_SECONDS, COMMIT_SAMPLE
     - 31:0
     - TIME
     - commit time, compared with the frame time ``{seconds, sample}`` of the channel stream
   * - COMMIT_CONTROL
     - 7:0
     - MASK
     - tones taken by the commit, a write with a nonzero mask arms the commit and a write with a zero mask changes nothing
   * - COMMIT_CONTROL
     - 8
     - ARMED
     - read only, set by the arming write and cleared when the commit has taken effect
   * - COMMIT_CONTROL
     - 9
     - FIRED
     - read only, the commit frame has started and the masked tones wait for the next frame
   * - TRACKER_STATUS
     - 7:0
     - ACTIVE_SET
     - predicts set in use by each tone
   * - TRACKER_STATUS
     - 15:8
     - ACTIVE_ENABLE
     - ENABLE of the active settings of each tone
   * - TRACKER_ERRORS
     - 0
     - INTERVAL
     - a TONE_CONFIG write with INTERVAL below 4 was ignored
   * - TRACKER_ERRORS
     - 1
     - ACTIVE_SET
     - a predicts write to the active set of its tone was ignored
   * - TRACKER_ERRORS
     - 2
     - BUSY
     - a write was ignored because a commit was armed (see below)
   * - TRACKER_ERRORS
     - 3
     - RECORD_QUEUE
     - a record found the record queue full and was discarded
   * - TRACKER_DROPS
     - 15:0
     - COUNT
     - tone samples dropped by the schedule, saturating
   * - RECORDS_LOST
     - 15:0
     - COUNT
     - records discarded because the record buffer had no room, saturating
   * - RECORD_POINTER
     - 8:0
     - COMMIT
     - ``rec_commit_ptr``, the record buffer write pointer after the last whole record

Other bits read as zero and ignore writes. A refused write leaves the whole
register unchanged. If two enabled tones have the same channel, only the
lower-numbered one takes samples. A masked tone takes no sample in its commit
frame, and an unmasked higher-numbered tone on its channel takes that sample.
While a commit is armed, writes to COMMIT_SECONDS, COMMIT_SAMPLE and
COMMIT_CONTROL, to TONE_CONFIG and TONE_GAINS of a tone in the mask, and to
the predicts of a tone in the mask are refused and set BUSY. A predicts write
to the active set of a masked tone sets ACTIVE_SET and BUSY. A TONE_CONFIG
write refused while armed sets BUSY alone, whatever its INTERVAL.

Predicts
~~~~~~~~

The predicts bank holds two sets of four 64-bit words for each tone. Word
address 0x1000 + 16 n + 8 s + 2 w + h reaches half h (0 low, 1 high) of word
w of set s of tone n. A write changes only its 32-bit half. Writes to the set
in use (ACTIVE_SET) are refused and set the ACTIVE_SET error, and reads
return either set. Addresses 0x1080 to 0x10FF hold nothing.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Format
   * - 0
     - START_PHASE
     - phase of sample 0 in cycles, unsigned 64-bit fraction, bits 15:0 are not used
   * - 1
     - START_STEP
     - phase step from sample 0 to sample 1 in cycles, unsigned 64-bit fraction
   * - 2
     - RATE
     - change of the step from one sample to the next, two's complement, 2^-64 cycle per frame squared
   * - 3
     - (spare)
     - stored and read back, not used

Sample 0 is the tone's sample in the frame after the commit frame, and sample
k is the sample k frames later. The predicted phase of sample k is::

  phase(k) = START_PHASE + k START_STEP + k (k - 1) / 2 RATE

modulo one cycle. The tracker builds it frame by frame with a 64-bit step and
a 48-bit phase, so it carries at most k 2^-48 cycle of truncation. A phase
polynomial c0 + c1 k + c2 k^2 gives START_PHASE = c0, START_STEP = c1 + c2 and
RATE = 2 c2. The sample is mixed with exp(-j 2 pi theta), where theta is the
predicted phase plus the loop phase, so a tone at +f cycles per frame is
brought to zero frequency by a positive step.

Commit procedure
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Note
   * - 1
     - read TRACKER_STATUS
     - the idle set of tone n is the one that ACTIVE_SET bit n does not name
   * - 2
     - write the idle set's words 0 to 2 and TONE_CONFIG, TONE_GAINS of each tone to change
     - a tone to be switched off needs only ENABLE clear
   * - 3
     - write COMMIT_SECONDS and COMMIT_SAMPLE
     - the commit time T
   * - 4
     - write COMMIT_CONTROL with the mask
     - arms the commit
   * - 5
     - poll COMMIT_CONTROL until ARMED is clear
     - then ACTIVE_SET shows the new sets and the next commit may be armed

The commit fires at the first frame whose frame time is at least T (the
commit frame). The masked tones take no sample in the commit frame. From the
next frame on they take samples with their new settings and their other
predicts set, the loop state, amplitude sum and dump counter start afresh,
and ARMED clears. A tone in the mask with ENABLE clear stops, and a disabled
tone starts by a commit with ENABLE set. The frame without samples also covers
a retune, so no other tone loses a sample. A time T in the past fires at the
next frame.

Record format
~~~~~~~~~~~~~

Each record is four 32-bit words, written in the order below into the record
buffer and published together by ``rec_commit_ptr``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 31:29
     - TONE
     - tone number
   * - 0
     - 28
     - DROPPED
     - a sample of this tone was dropped after its previous record was captured and before this one was, 9 cycles after the start of the interval's last sample
   * - 0
     - 27
     - LOST
     - a record of any tone was discarded for lack of room since the previous record written
   * - 0
     - 26
     - FIRST
     - first record of this tone since a commit that included it
   * - 0
     - 25:24
     - (zero)
     -
   * - 0
     - 23:0
     - AMPLITUDE
     - sum of the in-phase values of the interval divided by 256 (rounded down), two's complement
   * - 1
     - 31:0
     - SECONDS
     - seconds of the frame time of the last sample of the interval
   * - 2
     - 31:0
     - SAMPLE
     - sample of the frame time of the last sample of the interval
   * - 3
     - 31:0
     - PHASE
     - NCO phase (predicted plus loop phase) of the last sample, unsigned fraction of a cycle

Tone n ends an interval only at its sample in a frame whose SAMPLE bits 6:4
equal n, which is the frame number modulo 8. A dump counter, loaded with
INTERVAL at sample 0, counts these samples down, and the sample that brings it
to zero ends the interval and reloads it. The first interval after a commit
therefore holds between 8 INTERVAL - 7 and 8 INTERVAL samples, and later ones
exactly 8 INTERVAL samples when none is dropped. A dropped sample changes no
state, so its interval is one sample shorter or ends 8 frames later.

The in-phase value of a sample is I = floor((x_i c + x_q s + 1024) / 2048),
where x is the channel sample and c and s are the table cosine and sine of
the NCO phase (full scale 2047). Its magnitude stays below 2^16.
