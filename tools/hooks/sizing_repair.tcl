# Setup repair by sizing alone

# With -skip_buffering alone, laypnr's repair still buffered after its sizing had met: at the top's placement on
# the 1.5 views the sizing row reached +28.8 ps with no end missing, and the next row added 1,338 buffers. The move
# list holds it to sizes, pin swaps and threshold swaps.
repair_timing -setup -skip_buffering -sequence size,swap,vt_swap
puts "hook: setup repaired by sizing alone"
