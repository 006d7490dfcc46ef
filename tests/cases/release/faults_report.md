| Fault | File | Operator | Check | Verdict | Time | Evidence |
|---|---|---|---|---|---|---|
| F007 | rtl/top/itm_channel.sv | swap_logic | tb | not judged | 0 s | baseline of tb fails |
