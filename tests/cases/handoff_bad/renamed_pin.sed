s/^  PIN rx_tvalid$/  PIN rx_valid/
s/^  END rx_tvalid$/  END rx_valid/
