# Links the objects of a finished Verilator build with the libraries in VM_USER_LDLIBS
relink: $(VK_USER_OBJS) $(VK_GLOBAL_OBJS) $(VM_PREFIX)__ALL.a
	$(LINK) $(LDFLAGS) $^ $(LOADLIBES) $(LDLIBS) $(LIBS) $(SC_LIBS) -o $(RELINK_OUT)
