/PIN adc_valid/,/END adc_valid/s/RECT  0 9.552 0.192 9.576/RECT  0 9.600 0.192 9.624/
