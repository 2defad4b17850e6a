# ---------------------------------------------------------------------------
# record_wait.sby  Record and sector waits, beats between tracks
# ---------------------------------------------------------------------------

[tasks]
proof
between
control

[options]
proof: mode prove
proof: depth 4
between: mode prove
between: depth 4
control: mode bmc
control: depth 300
control: vcd off

[engines]
proof: smtbmc yices
between: smtbmc yices
control: smtbmc yices

[script]
proof: read_slang record_wait.sv bracken_ingest.v bracken_status_queue.v bracken_beat_buffer.v --top record_wait
between: read_slang -D BETWEEN record_wait.sv bracken_ingest.v bracken_status_queue.v bracken_beat_buffer.v --top record_wait
control: read_slang -D CONTROL record_wait.sv bracken_ingest_control.v bracken_status_queue.v bracken_beat_buffer.v --top record_wait
prep -top record_wait
flatten
opt_clean
setundef -anyseq
setundef -zero -init
splitnets
select -set cone t:$check t:$assert t:$assume %u %u %ci*
delete t:* @cone %d
opt_clean

[files]
$RECORD_WAIT_FORMAL/record_wait.sv
$RECORD_WAIT_RTL/top/bracken_ingest.v
$RECORD_WAIT_RTL/top/bracken_status_queue.v
$RECORD_WAIT_RTL/top/bracken_beat_buffer.v
$RECORD_WAIT_OUT/bracken_ingest_control.v
