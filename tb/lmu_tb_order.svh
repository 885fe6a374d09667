// Repair cases: order
