# Tile survivor 31: bit 0 of the mask's reset value inverted, so the mask resets to 0x01.
s/^      mask <= '0;$/      mask <= 8'h01;/
