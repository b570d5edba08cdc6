# Bit 0 of the write data of stream 0's even buffer bank stuck at one
/^ fakeram_256x128 \\u_channel0\.u_bank_even\.u_macro /,/\.clk(/{
  /\.wd_in({/,/}),$/{
    s/^\( *\)[^ ]*}),$/\11'b1}),/
  }
}
