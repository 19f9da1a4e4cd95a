# Extra rules for the verilated bench of the port comparison.
# The testbench's test sequence is one coroutine of some 100k lines, which
# takes the compiler minutes to optimize, so we build its file without
# optimization and without the precompiled header (made for other flags).
# The design's files keep the usual optimization, so runs stay fast.
$(VM_PREFIX)___024root__0.o: private OPT_FAST = -O0
$(VM_PREFIX)___024root__0.o: private VK_PCH_I_FAST =
