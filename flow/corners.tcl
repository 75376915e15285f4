# Threads and timing libraries of the stages behind the clock tree, at the
# slow corner for setup and the fast corner for hold
set_thread_count $::env(THREADS)
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
