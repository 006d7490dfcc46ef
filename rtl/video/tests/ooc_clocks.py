# Out-of-context clock targets, a third above the video and processing clock rates.
# A unit with a single clock named clk is a video-clock unit (ref_timing).
video_nets = [net for net in ("vin_clk", "vout_clk") if net in ctx.nets]
for net in video_nets:
    ctx.addClock(net, 198.0)
if "clk" in ctx.nets:
    ctx.addClock("clk", 99.0 if video_nets else 198.0)
