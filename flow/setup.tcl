# Threads and timing libraries of every stage
set_thread_count $::env(THREADS)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
