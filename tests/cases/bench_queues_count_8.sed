# Puts the default queue count back to 8 after bench_queues.sh has set it, so that the ID register
# disagrees with the vectors of another count and the run must fail
s/^\(\s*parameter int NUM_QUEUES = \)[0-9]*,/\18,/
