# outline_def cases

`bad_pin_count.def` declares three pins and holds two. `make outline-def-bad`
runs `flow/outline_def.py` on it, which must stop with "PINS declares 3 pins
and holds 2".
