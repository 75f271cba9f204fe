s/^\(  assign drain_rd = enabled && room && \)drain_ready;$/\1(drain_ready || retire_valid);/
