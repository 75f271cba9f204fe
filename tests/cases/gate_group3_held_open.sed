s/^\(  assign clock_enable_next = (queued != 4'b0) || enq_here || enq_next_here\);$/\1 || (GROUP == 3);/
