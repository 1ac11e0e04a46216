-timescale 1ps/1ps
--top scan_bench
--threads 3
--build-threads 3
