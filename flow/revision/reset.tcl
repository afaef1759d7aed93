yosys read_json $::env(REVISION_IN)
yosys hierarchy -top side
yosys opt -keepdc

# Reset is held for the given cycles from an unknown state with unknown inputs. The state left is
# written back as init values, and every bit still unknown stays without one.
set cycles $::env(REVISION_RESET_CYCLES)
yosys sim -clock clk -resetn rst_n -rstlen $cycles -n $cycles -w -q side

yosys write_json $::env(REVISION_OUT)
