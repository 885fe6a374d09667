// Repair cases: config
