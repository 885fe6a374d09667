// Repair cases: ends
